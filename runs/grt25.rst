Trials grt25: the loop's cells held in a square at placement, and the core_clk tree's gates on the trunk
=========================================================================================================

Route21 (``route21.rst``) missed setup at ss (-2.107 ns, the window's select-and-mark loop), the core_clk insertion at ss (3.823 ns, at the window's gated couple registers) and the slew and capacitance limits at ss (921 and 2 pins), each worse than route18. These trials ran the RTL of 342f1aa (the head's) from an empty build folder through placement (8 threads for grt25a, 6 for grt25b, 7 for grt25c and grt25d), the clock tree at 4 threads and global routing at 7 threads, with the flow changes below. None of them was routed in detail, so none is a layout of the block: route21 stays the last finished layout.

Flow changes
------------

- ``flow/clock_tree.tcl``: gates whose leaves come within 500 um of the trunk (250 um before) stand on the trunk and take a root's output. At 250 um, couple gates 0 and 1 of the window stood among their leaves, and their group drivers carried about 0.39 pF to leaves 1.6 mm away, so those leaves came out latest before any balancing (3.485 ns, from route20c's placement with the first-pass report added, in a session whose build folder was not kept). The loop's ``pend_q`` and ``wait2_q`` registers get their own leaves and groups under one region driver (``DINT_LOOP_TREE=0`` leaves them on the ungated leaves), and the builder prints the latest leaves of its first pass with their driver chains.
- ``flow/antenna.tcl``: slew and capacitance are repaired at global routing with margins of 35% and 30% (20% and 20% before).
- The loop region (trials grt25b to grt25d only, kept as ``grt25/loop_region.patch`` against commit 8619887 and not in the flow): through global placement the loop's 912 registers (``pend_q``, ``wait2_q``, ``onehot_q``, ``row_q`` of every couple) and the 12,215 window cells in the fan-in of ``pend_q`` and ``wait2_q`` are held in a square region; the region is removed before scan stitching and legalization, so the clock tree and the later stages see none.

Grt25a: the tree change without the region
------------------------------------------

The flow of commit 2094afc, which holds the first two changes (build folder ``r25``). The tree's first pass::

   dint clock: loop region at (2154 1143), 96 registers, 2 groups, 0.225 pF
   dint clock: 13934 sinks, 2380 leaves, 842 groups, 73 gates, 176 regions, 36 branches, 5 roots
   dint clock: pass 0, leaf outputs from 2.187 to 3.001 ns
   dint clock: u_asm/u_win/g_couple\[0\].u_icg/u_cell (1765 866) 3.001 -> core_clk_region_108 (1729 823) 3.001 -> core_clk_group_827 (2553 1098) 3.001 -> core_clk_leaf_2241 (3375 1340) 3.001

The latest leaf came out 0.484 ns earlier than on route20c's tree, but couple gate 0 still drives its far leaves through a group driver 800 um from it, since its nearest leaf lies beyond 500 um of the trunk. Balancing ended with the leaves from 2.783 to 2.980 ns, and the stage's hold repair put in 15 buffers.

.. list-table:: The loop at ss at each step of global routing (``flow/loop_split.tcl``)
   :header-rows: 1

   * - Step
     - Route20c (route21's global routes)
     - Grt25a
   * - after repair_design
     - -1.762
     - -3.471 (38 cells, 26 of them buffers)
   * - after repair_timing
     - -0.787
     - -0.479
   * - after the second repair_timing
     - -0.838
     - -0.362
   * - after antenna repair
     - -0.823 (the stage's last figure)
     - -0.478
   * - after the final diodes
     - n/a
     - -0.671, TNS -50.54 ns for the block, whose worst is -0.75 ns
   * - launch and capture clock at the end
     - 3.515, 3.132
     - 3.125, 2.758

The first repair found 4,005 slew and 32 capacitance violations and put in 1,108 buffers. Global routing ended with no overflow, hold at +0.04 ns and 5 nets over the antenna ratio, in 3,956 s. The own clock report on the globally routed database, with placement parasitics (``grt25/clocks_grt25a_ss.txt``)::

   core_clk insertion                    3.271    3.500  PASS  u_store2/rd_data[4]$_DFF_P_/CLK (14011 flops, 18 macro pins)
   core_clk skew                         0.330    0.600  PASS
   lane 0 data-minus-clock spread        0.071    1.500  PASS
   lane 1 data-minus-clock spread        0.039    1.500  PASS
   transmit clock-to-pin spread          0.489    1.000  PASS
   (ff) core_clk insertion 1.321, skew 0.195 PASS

Route21, on route20c's tree, measured 3.823 ns as routed with the sign-off's extraction. Whether grt25a's routed figures keep the insertion, and what detailed routing takes from the loop, was not measured.

Grt25b to grt25d: the loop's cells held in a square
---------------------------------------------------

Placed freely (grt25a), the loop's cells spread over a band along the channel, their 5th to 95th percentiles from x = 2,137 to 3,335 um and y = 1,072 to 1,438 um after global placement, and the worst loop path after placement crossed it twice, with 13 buffers among its 25 cells. With the patch's ``flow/loop_region.tcl`` the global placer (which takes a region as a hard bound) keeps them in a square centred at (2,750, 1,255) um, moved down where the square would reach the north macro row's halo. The region holds 13,127 cells (103,168 um2 before placement). The loop's worst path at ss, ideal clocks and placement parasitics after detailed placement, and with the built tree (``flow/loop_split.tcl``, run by ``grt25/run.sh``, with the densities and the spread):

.. list-table::
   :header-rows: 1

   * - Trial
     - Square (um)
     - Loop after placement (ns)
     - Loop after the clock tree (ns)
     - First global route
   * - grt25a
     - none
     - -1.749 (25 cells, 13 buffers)
     - -0.168
     - no overflow
   * - grt25b
     - 700
     - +0.074 (23 cells, 11 buffers)
     - +0.005
     - 3,025 overflows after 30 extra iterations (``GRT-0116``), the stage stopped
   * - grt25c
     - 880
     - +0.253
     - +0.139
     - 1,042 overflows after 30 extra iterations, stopped
   * - grt25d
     - 800
     - +0.507
     - +0.337
     - 1,049 overflows after 30 extra iterations, stopped

In grt25b, 416 of the congestion report's 454 regions lay in the square's two 500 um tiles from x = 2,500 to 3,000 um and y = 1,000 to 1,500 um. The placed database held the loop's cells at 0.274 of the square's area and other cells at 0.008, against 0.182 and 0.068 in the same box in grt25a, so the loop's own wiring, half of the window's routed wire on route18 (``gpl19.rst``), had too few tracks. The larger squares take them at about 0.17 and 0.21.

.. image:: grt25/placement_700.png

Grt25b's placement, drawn by ``flow/report.tcl`` and ``flow/image.py`` as ``make report`` draws it: the square stands east of the channel's middle, denser than the cells around it.

The larger squares halved the overflow but did not remove it: 187 and 143 congestion regions, nearly all within 250 um of the square's centre (x = 2,500 to 3,000 um, y = 1,000 to 1,500 um), most on ``u_asm/u_win`` nets, with the overflow on met3 (576 and 564) and met4 (387 and 436). Grt25a needed 21 of the 30 extra iterations to reach none. So the square spreads the loop's cells evenly but not the wiring of the logic that every couple reaches, which the placer gathers at its centre. The flow keeps no region, and grt25c and grt25d were stopped at their first global route; what the square would gain as routed was not measured.

The flow with the patch and the 700 um square, as a commit of a branch that was not merged, passed ``.ci/run`` on a clean clone with an empty HOME in 1,609 s (8 of 8 steps).

What failed or went unchecked
-----------------------------

- No trial was routed in detail, and no whole sign-off, clock report with the sign-off's extraction, scan shift or four-state run was made on them.
- Grt25a's block-wide worst slack at the end of global routing (-0.75 ns) is not on the loop; its path was not read.
- The loop region's placements give the loop +0.074 to +0.507 ns after placement, but all three failed global routing; relieving the square's centre (padding on the loop's shared cells, or a region shaped to the arbitration logic) was not tried.
- The tree's region for the loop's registers and the trunk reach were changed together, so their separate effects were not measured on this RTL.
