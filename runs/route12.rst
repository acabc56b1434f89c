Run route12: place12 routed to GDS and a whole sign-off run
==========================================================

Detailed routing, fill, GDS and the whole sign-off run on run place12: the RTL of commit 1cb7914 with the synthesis of ``syn11.rst`` (every register's encoding kept), place11's placement, the slew-limited core_clk tree of ``cts12.rst`` and the global routing of ``place12.rst``, all with the flow of commit 5954594 (build folder ``h-tree12``, worktree of branch ``tree12``). The route stage ran at nine threads and the finishing stages with the flow's defaults. The sign-off run (``signoff run signoff/dint.toml -j 8 --record``) read the configuration and constraints of that commit, which equal those of the repository's head, with the head's ``signoff/pending``. No ECO stage ran on this layout.

.. image:: route12/routing.png

Detailed routing
----------------

From ``5_1_grt.odb`` (setup -1.80 / -246.38 ns at global routing, no overflow). The first detailed route took 2 h 7 min and reached no violation after 22 iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 6
     - 9
     - 12
     - 15
     - 18
     - 21
   * - Violations
     - 88,131
     - 11,388
     - 1,758
     - 737
     - 112
     - 53
     - 12
     - 0

The flow's antenna repair after routing then took five rounds, each followed by detailed routing, and the last check found no violation:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio
     - Diodes added
     - Violations after the first iteration of the route after it
   * - 1
     - not printed (the repair reports diodes only)
     - 395
     - 12,144
   * - 2
     - 18
     - 49
     - 1,523
   * - 3
     - 5
     - 21
     - 349
   * - 4
     - 2
     - 13
     - 27
   * - 5
     - 1
     - 2
     - 9
   * - check
     - 0
     -
     -

The route stage took 3 h 44 min in all (13,466 s). Place10's route (run route10) had 83,254 violations after iteration 0, three antenna rounds and 569, 64 and 12 diodes.

Finish
------

Fill, the final report with extraction and the GDS took 10 minutes. The flow's final report (``6_finish.rpt``, its own SDC and extraction at the slow corner): setup WNS -2.33 ns, TNS -302.47 ns, core_clk minimum period 15.66 ns (route10: -2.59 / -366.84 ns, 15.92 ns). The routing picture above and ``route12/congestion.png`` come from that report.

Clock reports (own script, extracted parasitics)
------------------------------------------------

``scripts/clock_report.tcl`` at ss and ff on ``6_final.odb`` with ``6_final.spef`` (``route12/clocks_ss.txt``, ``route12/clocks_ff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ss
     - ff
     - route10, ss / ff
   * - core_clk insertion
     - 3.5 ns at ss
     - 3.371
     - 1.423
     - 4.423 / 1.800
   * - core_clk skew
     - 0.6 ns
     - **0.767**
     - 0.349
     - 1.906 / 0.806
   * - lane 0 spread, insertion
     - 1.5, 2.0 ns
     - 0.032, 1.088
     - 0.012, 0.443
     - 0.045, 1.076 / 0.019, 0.434
   * - lane 1 spread, insertion
     - 1.5, 2.0 ns
     - 0.062, 1.061
     - 0.026, 0.421
     - 0.043, 1.046 / 0.017, 0.416
   * - transmit clock-to-pin spread
     - 1.0 ns
     - 0.505
     - 0.374
     - 0.368 / 0.137

The slew-limited tree takes core_clk insertion under its limit and skew from 1.906 to 0.767 ns at ss. The remaining skew lies between the window's couple flops (``g_couple[6].onehot_q[33]`` at 3.371 ns) and u_store0's read-data flops (2.603 ns). The script exits with 1 at ss, as it must with a figure over its limit, and 0 at ff.

Scan shift (``scripts/scan_shift.sh``) passes on all eight chains of the final netlist, and the four-state simulation (``scripts/four_state.sh``) passes, with every output known from reset.

Whole sign-off run
------------------

``signoff run signoff/dint.toml -j 8 --record --out build/signoff_route12`` in the worktree of branch ``tree12``, whose configuration and constraints equal the head's, with the head's ``signoff/pending`` of that time (route10's rows). A second sign-off run (``eco10.rst``, round f) shared the machine for its first 42 minutes.

::

    PASS  lock, design, size, structure, bench, coverage, equiv, crossings, antenna, gatesim,
          placement, mutants, macros, power, parasitics, corners, constrained, exceptions, sdc, lvs,
          drc (4507 s), goals
    FAIL  grid         7 of 8 items passed, 1255 s
            fail pending/*: nothing fails under the pending row dint:grid: remove the row
    FAIL  ir           2 of 3 items passed, 1564 s
            fail pending/*: nothing fails under the pending row dint:ir: remove the row
    FAIL  rtl          7 of 8 items passed, 1776 s
            fail pending/*: nothing fails under the pending row dint:rtl: remove the row
    FAIL  clocks       28 of 29 items passed, 1817 s
            fail pending/*: nothing fails under the pending row dint:clocks: remove the row
    OPEN  electrical   6 of 19 items passed, 1326 s
            fail slew/func/ss_100C_1v60: 1216 pins over; worst u_asm/u_win/g_couple[0].onehot_q[2]$_DFF_P_/D 3.873 ns (at most 1), u_asm/u_win/_28227_/A 3.755 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 18 pins over; worst u_asm/u_win/place30477/X 731.4 fF (at most 353.4), u_asm/u_win/place29770/X 465.7 fF (at most 198.7)
            fail slew/func/tt_025C_1v80: 193 pins over; ...
            fail slew/func/ff_n40C_1v95: 37 pins over; ...
            fail capacitance/func/ff_n40C_1v95: 2 pins over; worst u_store7/g_2kbyte.u_macro/dout1[3] 32.99 fF (at most 27.56), u_store5/g_2kbyte.u_macro/dout1[0] 29.66 fF (at most 27.56)
    OPEN  slack        42 of 45 items passed, 1331 s
            fail setup/func/ss_100C_1v60: -3.0819 ns (at least 0), u_asm/u_win/g_couple[3].onehot_q[15]$_DFF_P_/Q to u_asm/u_win/g_couple[4].wait2_q[5]$_DFF_PN0_/D; 208 of 31400 endpoints miss, by 408.8 ns in all
            fail hold/func/ff_n40C_1v95: -0.009813 ns (at least 0), u_wft/g_entry[1].parity_left_q[0]$_DFF_P_/Q to u_wft/g_entry[5].parity_left_q[0]$_DFF_P_/SCD; 2 of 31307 endpoints miss, by 0.01144 ns in all
            fail hold/shift/ff_n40C_1v95: (the same path)
    ERROR routing      5 of 6 items passed, 2219 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 327 STEP 6614 ;; see .../routing/tile46-1.log
    SIGNOFF FAIL dint (not signed off): 22 passed; failed: rtl, grid, routing, ir, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical check's thirteenth failing item is ``port_buffers``: ``scan_in[5]`` and ``scan_out[2]`` meet logic with no buffer between, as in route10; no ECO stage ran here. Its figures are in ``signoff.csv``, written by this run: power 135.8 mW on the workload in func at tt (route10: 130.4 mW), 59,249 synthesized cells, standard-cell area 1,068,480 um2, wire length 7,498,290 um. DRC ran 236 KLayout rules with no marker, and the GDS holds every shape of the database; LVS passed all 11 items. Coverage is 99.845% of lines and 99.414% of branches, and 26 of 30 mutants (18 of 20 in control) are caught. Static IR drop, fed over the 78 VDD and 79 VSS pin shapes on met5: 0.911 mV on VDD and 0.882 mV on VSS (0.05%).

.. list-table:: Worst slack in ns, both modes
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup misses, total
     - Hold
     - Hold misses, total
   * - func, ss
     - **-3.082**
     - 208, -408.8
     - +0.116
     - 0
   * - func, tt
     - +2.802
     - 0
     - +0.016
     - 0
   * - func, ff
     - +3.474
     - 0
     - **-0.010**
     - 2, -0.011
   * - shift, ss
     - +12.738
     - 0
     - +0.116
     - 0
   * - shift, tt
     - +15.335
     - 0
     - +0.016
     - 0
   * - shift, ff
     - +16.435
     - 0
     - **-0.010**
     - 2, -0.011

The grid, ir, rtl and clocks checks fail only on rows of ``signoff/pending`` written for route10, where nothing fails now; those rows are removed. In particular the clock-pin slew limit of 150 ps at tt is met (route10: 353.65 ps), the txclk delay cell is on the supplies, and the rtl check passes on the synthesis that keeps every register's encoding.

The routing error is not the layout's: the kernel stopped the check's tile process for memory (``Out of memory: Killed process 32674 (openroad.bin) ... anon-rss:11328964kB``) while the second sign-off run held about 17 GB. ``signoff run signoff/dint.toml --only routing -j 4 --out build/signoff_route12_routing``, run alone afterwards on the same layout, passed: ``PASS  routing      6 of 6 items passed, 714 s``. Two sign-off runs on this block do not fit the machine's 47 GB side by side.

Worst paths
-----------

Setup, func, ss (``route12/setup_func_ss.txt``): the launching flop ``g_couple[3].onehot_q[15]`` is clocked at 3.373 ns through its couple's gate, the capturing ``g_couple[4].wait2_q[5]`` at 2.850 ns, so 0.52 ns of skew works against the path. The launching flop, an sdfxtp_2, drives 350 fF (2.36 ns), and a buf_2 placed at placement drives a long wire (1.69 ns): the same weak drivers on routed wires as in route10, which nothing repairs after antenna repair at global routing. Data arrives at 18.552 ns against 15.470 ns required.

Hold, func and shift, ff (``route12/hold_func_ff.txt``): scan data from ``u_wft/g_entry[1].parity_left_q[0]`` into the SCD pin of ``g_entry[5].parity_left_q[0]``, -0.010 ns at two endpoints; met at ss and tt.
