Run cts12: core_clk leaves for the clock-pin slew limit
=======================================================

The sign-off's clocks check limits the slew at every register clock pin to 150 ps at tt. Run route10 read 353.65 ps there, with 13,217 of 14,245 flop clock pins over (``route10.rst``). Run cts12 repeats the clock tree stage on place11's placement (``3_place.odb``, three threads) with the changed ``flow/clock_tree.tcl``.

Cause
-----

The tree balanced early subtrees by shrinking their buffers, down to clkbuf_1 at the leaves, and allowed 0.45 ns of slew at the sinks at ss for it. Leaves carried up to 0.15 pF. Most flops therefore saw slow edges even where the tree was balanced, and the macro clock pins on shared leaves saw the slowest.

Fix
---

- Leaves take at most 0.085 pF, where a clkbuf_16 gives about 0.12 ns of slew at tt and 0.19 ns at ss. A leaf is only made smaller where the sink slew stays within 0.18 ns at ss.
- Each macro clock pin (clk0 and clk1) gets a leaf of its own beside the pin.
- The 42 transmit flops are split over two leaves under one group driver inside the transmit fence, so the forwarded clock still shares every stage but the last with its flops.
- Regions beside a gate take 0.35 pF (was 0.28), so that the gate drives fewer of them.
- Balancing puts a delay stage (clkbuf_2 or clkdlybuf4s18_2, s25_2, s50_2, about 0.31 to 1.00 ns at ss) in front of an early subtree, from the top down, and leaves only the remainder to buffer sizes.

Results
-------

Placement parasitics on the stage's ``4_cts.odb`` (``cts12/clocks_ss.txt``, ``cts12/clocks_ff.txt``); the earlier tree on the same placement for comparison. Slew at tt was measured at every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier tree
     - cts12
     - Limit
   * - core_clk insertion, ss
     - 3.202
     - 3.098
     - 3.5
   * - core_clk skew, ss / ff
     - **0.605** / 0.259
     - 0.334 / 0.192
     - 0.6
   * - worst clock-pin slew, tt
     - **0.309** (``u_store1`` clk0)
     - 0.117
     - 0.150
   * - clock pins over 150 ps / 120 ps at tt, of 14,254
     - 11,650 / 13,487
     - 0 / 0
     - none
   * - worst clock-pin slew, ss / ff
     - 0.470 / 0.240
     - 0.180 / 0.089
     - none set
   * - transmit clock-to-pin spread, ss / ff
     - 0.321 / 0.159
     - 0.397 / 0.229
     - 1.0
   * - lane insertion, ss
     - 1.345 / 1.333
     - 1.345 / 1.333
     - 2.0
   * - core_clk buffers (area)
     - 2,016 (27,659 um2)
     - 3,756 (64,464 um2), 220 of them delay stages
     - none
   * - setup WNS / hold WNS after the stage, ss
     - +0.003 / +0.05
     - -0.012 / +0.248
     - 0
   * - hold buffers in the stage
     - 136
     - 41
     - none

The pins of rxclk0, rxclk1 and pclk, built by the stock builder, reach 0.098 ns at tt at worst.

Not checked
-----------

Nothing of this tree has been routed. With the earlier tree the routed clock-pin slew read about 15% above the placement estimate, which would put 0.117 ns near 0.135 ns. Regions and groups beside gates reach 0.51 ns of slew at ss (``core_clk_group_167``), under the 1 ns limit. The delay-stage figures are estimates at ss that later passes correct. Insertion moved between 3.09 and 3.25 ns with other budgets, so its margin to 3.5 ns after routing is thin. The setup miss of 0.012 ns is on one window endpoint whose capture branch carries a delay stage.
