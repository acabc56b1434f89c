Run route10: place10 routed to GDS and the first whole sign-off run
===================================================================

Detailed routing, fill, GDS and the whole sign-off run on run place10 (RTL of commit 1cb7914, flow of commit 09b12b2, ``build/flowq``). This is the first routed layout of the block. The sign-off run (``signoff run signoff/dint.toml -j 11 --record``) ran at commit 2f5a7ef, whose configuration and constraints are those of the layout.

.. image:: route10/routing.png

Detailed routing
----------------

Restarted from ``5_1_grt.odb`` on 14 threads. It repeated the earlier counts exactly and reached no violation after 22 iterations in 1 h 58 min:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 6
     - 9
     - 10
     - 12
     - 14
     - 17
     - 18
     - 21
   * - Violations
     - 83,254
     - 9,023
     - 1,229
     - 631
     - 343
     - 153
     - 54
     - 53
     - 13
     - 0

The flow's antenna repair after routing then took three rounds, each followed by detailed routing from the routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets over the ratio
     - Diodes added
     - Routing after it
   * - 1
     - 239
     - 569
     - 13 iterations, 35.5 min
   * - 2
     - 30
     - 64
     - 6 iterations
   * - 3
     - 6
     - 12
     - 5 iterations
   * - check
     - 0
     - 
     - 

The stage took 3 h 0 min in all. The congestion picture of the finished layout (``route10/congestion.png``) is densest in the window, east of centre.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) did not complete, so the finishing stages ran on the router's database with fill (``5_3_fillcell.odb`` copied to ``5_route.odb``, then the flow's ``finish`` target). Four faults stopped it in turn:

- ``invalid command name "SIGNAL"``: supply nets were told by ``getSigType`` as if it returned an object. Fixed in commit c8ef54e.
- ``GRT-0116`` on the incremental global route. The legalization had moved neighbours of the three new hold buffers into the window's padding, and 508 nets had lost their wires. Unchanged cells are now locked during legalization, and the window's padding is dropped for the stage (commit 2f5a7ef): 31 nets to route again.
- ``DPL-0033`` (padding check failed for 370 cells) once the cells were locked, because the router's antenna diodes stand inside the window's padding. Same commit.
- ``DRT-1010 Unsupported non-orthogonal wire`` on nets the stage had not touched (``u_wft/net24683``, ``u_tx/rd_ptr[0]``, ``u_asm/u_win/_06584_``), in the stage's detailed route. Not yet understood. The stage extracts parasitics in its own session, where the recipe that has worked before reads a SPEF written elsewhere.

The stage's own timing figures were also wrong: it printed setup +2.495 ns at ss, where the flow's final report on the same wires gives -2.59 ns. The slack query it uses (``sta::worst_slack_scene``) does not give the worst setup slack of the design, so its decision to leave setup alone rests on a wrong figure. The hold figures (-0.059 ns at ss, 208 endpoints) were consistent with the final report.

Finish
------

Fill, the final report with extraction (``6_final.spef``) and the GDS ran at 12 threads in 12 minutes. The flow's final report (``6_finish.rpt``, its own SDC and extraction):

- setup WNS -2.59 ns, TNS -366.84 ns; ``core_clk`` minimum period 15.92 ns.
- 638,379 instances in all, of which 491,600 fill and 62,139 taps. Besides those: 15,518 antenna diodes, 15,248 repair buffers, 1,720 buffers, 14,245 flops, 36,988 combinational cells, 73 clock gates and 9 macros.

Whole sign-off run
------------------

The run took 65 minutes and ended ``SIGNOFF FAIL``: 23 checks passed, and rtl, grid, ir, slack, clocks and electrical failed. Its figures are in ``signoff.csv``, written by this run.

::

    PASS  routing      6 of 6 items passed, 1835 s
    PASS  lvs          11 of 11 items passed, 2236 s
    PASS  drc          3 of 3 items passed, 3875 s
    FAIL  slack        38 of 45 items passed, 1034 s
            fail setup/func/ss_100C_1v60: -3.3849 ns (at least 0), u_asm/u_win/g_couple[4].onehot_q[32]$_DFF_P_/Q to u_asm/u_win/g_couple[7].pend_q[0]$_DFF_PN0_/D; 210 of 31413 endpoints miss, by 475.8 ns in all
    FAIL  clocks       26 of 28 items passed, 1480 s
            fail slew/func/tt_025C_1v80: 353.65 ps (at most 150), u_store2/rd_data[27]$_DFF_P_/CLK; 13217 of 14245 pins over
    ERROR ir           0 of 1 items passed, 1064 s
            error run: the current of txclk_delay cannot be counted, since their supply pins are on no supply net
    SIGNOFF FAIL dint (not signed off): 23 passed; failed: rtl, grid, ir, slack, clocks, electrical

The verdict is FAIL rather than OPEN because the rows of ``signoff/pending`` had keys without the configuration's name, which the command takes as the project's own. They are now keyed ``dint:CHECK``, one for each failed check. A second whole run on the same layout with those rows (commit e67408b, not recorded) printed grid, ir, slack, clocks, electrical and rtl as OPEN with the same figures, and every other check but drc as before. It was stopped during drc at the end of the session, so it gave no verdict.

.. list-table:: Worst slack in ns, both modes
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Setup misses, total
     - Hold
     - Hold misses, total
   * - func, ss
     - **-3.385**
     - 210, -475.8
     - **-0.324**
     - 7, -1.085
   * - func, tt
     - +3.447
     - 0
     - **-0.213**
     - 9, -0.958
   * - func, ff
     - +3.467
     - 0
     - **-0.144**
     - 10, -0.600
   * - shift, ss
     - +14.583
     - 0
     - **-0.324**
     - 7, -1.085
   * - shift, tt
     - +16.365
     - 0
     - **-0.213**
     - 9, -0.958
   * - shift, ff
     - +17.072
     - 0
     - **-0.144**
     - 10, -0.600

The worst setup and hold paths at ss in func are kept as excerpts of the run's timing reports (``route10/setup_func_ss.txt``, ``route10/hold_func_ss.txt``). The worst path of each report at the other corners:

::

    func  tt  setup  +1.6029  u_tx/tx_tag[2]$_DFF_PN0_ -> tx_tag[2] (output budget)
    func  ff  setup  +1.7242  u_tx/tx_tag[2]$_DFF_PN0_ -> tx_tag[2] (output budget)
    shift ss  setup +14.5829  u_store7/g_2kbyte.u_macro -> u_store7/rd_data[10]$_DFF_P_
    shift tt  setup +16.3649  u_store7/g_2kbyte.u_macro -> u_store7/rd_data[10]$_DFF_P_
    shift ff  setup +17.0717  u_store7/g_2kbyte.u_macro -> u_store7/rd_data[10]$_DFF_P_
    all       hold            u_asm/u_win/g_couple[3].pend_q[2]$_DFF_PN0_ -> u_asm/u_win/g_couple[3].onehot_q[35]$_DFF_P_

Recovery, removal, output budgets, pulse width and minimum period pass in every mode and corner. The hold misses are scan-data paths inside couple 3 (``g_couple[3].pend_q[2]`` to ``g_couple[3].onehot_q[35]/SCD``), whose capturing flops sit behind the late gated clock of the clock report. The shift mode's worst hold is the same path, since the gated clocks run in both modes.

Other results of the run:

- Passed: lock, design, size, structure, bench (18 of 18), coverage, mutants, equiv, gatesim (24 of 24), crossings (11 of 11), placement, macros, antenna, routing, lvs (638,379 instances, 77,271 nets, 172 ports, no open or short), drc (236 KLayout rules, no marker), parasitics, corners, power, constrained, exceptions, sdc and goals (throughput 800, peak 1000, latency 12 cycles).
- Power on the workload, func at tt: 130.4 mW, every pin annotated. The SRAMs count only what their Liberty gives.
- electrical: 3,036 pins over the 1 ns slew limit at ss, 23 outputs over their capacitance limit at ss, one SRAM output over its limit at ff, and two scan ports (``scan_in[5]``, ``scan_out[2]``) that meet logic with no buffer between.
- clocks: every flop clock pin is on the tree and port skew passes, but 13,217 of 14,245 clock pins are over the 150 ps slew limit at tt (worst 353.65 ps).
- grid: ``txclk_delay``, the delay cell that ``flow/transmit.tcl`` adds ahead of the txclk driver, had no supply nets, because ``global_connect`` skips dont_touch cells. The cell is joined to the rails in the layout, so lvs passed. ir could not run for the same reason. Fixed in commit 6b7b4ee, which the next layout will carry.
- rtl: 3,185 of 14,181 registers differ or are unmatched, as in ``route9.rst``.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all eight chains (``scripts/scan_shift.sh`` on ``6_final.v``)
     - pass, chain 7 of 2,773 flops the longest
   * - Four-state after reset (``scripts/four_state.sh`` on ``6_final.v``)
     - pass, no control output unknown from reset to 7,405 ns
   * - Clock reports at ss and ff with ``6_final.spef`` (``route10/clocks_ss.txt``, ``route10/clocks_ff.txt``)
     - fail, core_clk insertion and skew
   * - Hand-off views (``scripts/views.sh``)
     - written to ``build/handoff``

.. list-table:: Clock report, extracted parasitics
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - core_clk insertion
     - **4.423**
     - 1.800
     - 3.5 at ss
   * - core_clk skew
     - **1.906**
     - **0.806**
     - 0.6
   * - core_clk slew, worst tree pin
     - 1.420
     - 0.891
     - 0.15 at tt in the sign-off's clocks check
   * - lane 0 / lane 1 data-minus-clock spread
     - 0.045 / 0.043
     - 0.019 / 0.017
     - 1.5
   * - lane 0 / lane 1 clock insertion
     - 1.076 / 1.046
     - 0.434 / 0.416
     - 2.0
   * - transmit clock-to-pin spread
     - 0.368
     - 0.137
     - 1.0

The late pins are couple 3's gated flops in the window (``g_couple[3].onehot_q[22]`` at 4.423 ns). Their group driver ``core_clk_group_418`` drives 0.48 pF over 936 um of routed wire, and its leaves see a slew of 0.89 ns at ff. The tree of ``cts11.rst`` stands the couples' gates on the trunk and had 3.111 ns and 0.371 ns at ss with placement parasitics; it has not been routed.

Diagnosis
---------

The setup miss sits in the window's select-and-mark loop, as at global routing. On the worst path (``timing/func/ss_100C_1v60/setup.rpt`` of the sign-off run) two things add up:

::

     3  429.8148    3.2297    2.5841    7.3768 ^ u_asm/u_win/place28661/X (sky130_fd_sc_hd__buf_2)
     2    6.7937    0.1036    2.0183   14.4751 v u_asm/u_win/place23029/X (sky130_fd_sc_hd__buf_2)
     8  350.1794    0.9059    0.8637    2.9160 ^ core_clk_group_413/X (sky130_fd_sc_hd__clkbuf_8)
    19  106.0249    0.2978    0.8933    3.8093 ^ core_clk_leaf_1088/X (sky130_fd_sc_hd__clkbuf_8)

Weak buffers placed at placement drive routed wires of up to 0.43 pF (slews of 3.2 ns), and the launching couple's gated clock arrives at 3.81 ns against 2.55 ns at the capturing flop. Nothing repairs slew or capacitance after the rerouting that the antenna repair causes at global routing, which is where the 1.75 ns of ``place10.rst`` went. The electrical check counts 3,036 pins over the 1 ns slew limit at ss, nearly all in the window. The next run repairs the design again after antenna repair at global routing, and uses the tree of ``cts11.rst``.

Not run or not finished
-----------------------

The ECO stage (above). The rtl check ran on the netlist of the old synthesis; ``syn11.rst`` gives the synthesis that passes it, which has not been placed and routed.
