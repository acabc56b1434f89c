Trial run cts0: stock clock tree and global routing on place3
==============================================================

The placed database of place3 was copied to a scratch folder and taken through the flow's clock tree stage with the stock tree builder (``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``, no chains stitched), then into global routing. Both were trials to find the faults of the next full run. The tree stage took 6:47 on 6 threads; global routing was stopped after 15 of its 30 extra iterations.

Clock tree
----------

The builder made one tree for the macros (91 sinks: the 18 SRAM clock pins and the 73 clock gates) and one for the registers (4,499 sinks after clustering), and balanced the two with 61 delay buffers at the root. At ss with placement parasitics::

   Clock core_clk          min     max
   network latency        4.02    6.64
   skew                           2.62

Both figures are outside the specification's limits of 3.5 ns insertion and 0.6 ns skew. The register tree is a binary H-tree of nine or ten ``clkbuf_16`` stages over the whole core, the root delay buffer adds 0.74 ns, and 0.84 ns pass from the ``core_clk`` pin to that buffer. Flops behind the clock gates arrive up to 2.6 ns after the others, because the gates' clock pins were balanced as if they were flops and the trees below the gates came on top. The earliest sink, ``u_asm/u_win/g_couple[3].row_q[49]``, is already 0.5 ns over the insertion limit, so fewer stages are needed, not better balance alone.

The transmit port met its 4.5 ns window (+0.24 ns on ``tx_tag[0]``) because the flow cloned the ``txclk`` inverter onto the leaf of the transmit flops.

Fix: the core_clk tree is built by ``flow/clock_tree.tcl`` as the floorplan plans it, a trunk up the corridor, a spine along the channel and leaves at the sink clusters, with gated and ungated flops behind the same number of stages. The stock builder keeps the lane clocks and pclk.

Global routing
--------------

With layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4, the router reported congested cells after every round (14,671 after 5 extra iterations, 9,299 after 10, 9,067 after 15), almost all horizontal, in a region of about 900 x 600 um round the centre of the channel. The nets named in the congestion report belong to ``u_asm/u_win`` in 131,627 of 137,000 entries (``row_q``, ``onehot_q``, the ``llr_q`` slots and their gated clocks). The window's 22,062 cells are packed at the density that suits the rest of the block.

Fix: the window's cells keep one free site on each side in global and detailed placement (``flow/padding.tcl``), which gives the window about 40% more area.
