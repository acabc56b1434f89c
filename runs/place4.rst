Placement run place4: stitched chains and a padded window
=========================================================

The fourth placement ran the same RTL as place3 (commit 612677c) with two flow changes that the trial cts0 called for: the scan chains are stitched after global placement (``flow/stitch.tcl``, from ``flow/post_global_place.tcl``), so that placement repair buffers ``scan_en`` and the long links, and the window's 22,062 cells keep one free site on each side (``flow/padding.tcl``). Floorplan took 2:05, global placement 20:52, resizing 8:11 and detailed placement 4:51 on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - place3
     - place4
   * - Placed cells
     - 63,405
     - 63,729
   * - Utilization after placement
     - 46.0%
     - 46.1%
   * - WNS / TNS at ss, ideal clocks (ns)
     - +0.18 / 0.00
     - -0.60 / -15.26
   * - Worst hold (ns)
     - +0.39
     - +0.40
   * - Transmit outputs, worst setup (ns)
     - +0.28
     - -0.02
   * - Scan chains
     - not stitched
     - 8 chains, 14,245 flops

The stitcher logged its chains::

   dint scan chain 0 rxclk0      143 flops, 0 inverting links, stitch wire 2053 um
   dint scan chain 1 rxclk1      143 flops, 0 inverting links, stitch wire 1967 um
   dint scan chain 2 pclk         92 flops, 0 inverting links, stitch wire 1468 um
   dint scan chain 3 core_clk   2773 flops, 0 inverting links, stitch wire 58574 um
   dint scan chain 4 core_clk   2774 flops, 0 inverting links, stitch wire 47042 um
   dint scan chain 5 core_clk   2773 flops, 0 inverting links, stitch wire 43746 um
   dint scan chain 6 core_clk   2774 flops, 0 inverting links, stitch wire 44565 um
   dint scan chain 7 core_clk   2773 flops, 0 inverting links, stitch wire 62497 um

The padding spreads the window, and its select-and-mark loop (DR2) lost 0.78 ns: the worst path now ends at ``u_asm/u_win/g_couple[1].pend_q[5]``, 12.81 ns against 12.21 ns required, and 36 endpoints of the same loop fail. The figure is within the placement target of -0.67 ns but not closed. Whether the padding also clears the congestion has not been seen yet, because global routing has not run on this database.

The placement check passed with 0 misses and eight chains. ``signoff run --early`` first failed the sdc check, because the stitched ``scan_in`` and ``scan_out`` ports now have paths in the functional mode and ``signoff/dint.toml`` gave them no budget there::

   fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns (the SDC has [0, 8] ns as written at ss_100C_1v60)

The configuration now states the SDC's budgets for them in the functional mode.

The designed core_clk tree (``flow/clock_tree.tcl``) was built on a copy of this database outside the flow. It placed 1,221 leaf drivers, 256 group drivers, 23 region drivers and 12 branches, and after four sizing passes it gave, at ss with placement parasitics (``report_clock_latency``)::

   Clock core_clk     min     max
   latency           2.38    3.34
   skew                      0.96

The insertion is within the 3.5 ns limit, and the skew is above the 0.6 ns limit, so the tree is not finished. The flow's clock tree stage has not yet run with it.

.. image:: place4/layout.png
