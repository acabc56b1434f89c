Runs eco10: the ECO stage on route10's routed database
======================================================

The ECO stage (``flow/eco.tcl``) had stopped on route10 in its detailed route with DRT-1010, and its setup query had reported +2.495 ns where sign-off measured -3.385 ns (``route10.rst``). These rounds ran it again on the same routed database (``5_3_fillcell.odb`` of ``build/flowq``), with ten or eleven threads.

Cause of DRT-1010
-----------------

OpenRCX reorders the wires of the database it extracts. A DEF written before and after ``extract_parasitics`` in one session gives the same net (``lane0_rst_n``) as 71 lines of wire before and 21 after, with the segments in another order and other layers at their starts. The detailed router then read 206 such nets as non-orthogonal:

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(36.11, 899.47) end=(83.95, 899.13), layer met2 on net u_lane0/net27707

The stage now reads the sign-off's own SPEF of each corner (``signoff run --only parasitics``, ``make eco``) and extracts nothing itself. Its worst slack comes from ``sta::worst_slack_cmd`` over both corners. On route10 it then gave exactly the sign-off's figures:

    dint eco before: worst setup -3.385 ns, worst hold -0.324 ns, 3036 slew and 23 capacitance misses
    dint eco: 2 ports without a buffer: {scan_in[5]} {scan_out[2]}

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - a
     - sign-off SPEF, setup repaired at any depth up to 5 ns
     - the script file was edited while the session read it, ``[ERROR STA-0341] incomplete command at end of file`` after the hold repair, no result
   * - b
     - buffers for ports that sit on logic
     - ``[ERROR STA-2201]``, the Liberty query returned one cell for each corner
   * - c
     - the query takes the first cell
     - ``[ERROR GRT-0029] Pin u_asm/u_win/place25247/X does not have geometries below the max routing layer``, the resizer had chosen a probe cell because the session set no dont-use list
   * - d
     - ``set_dont_use $::env(DONT_USE_CELLS)``, diodes aside when a port's loads are judged
     - repairs and detailed route clean (below), then ``[ERROR DRT-0352] Input route guides are congested`` after antenna repair, no database written
   * - e
     - ``repair_antennas -allow_congestion``, and the routed database written before antenna repair (``5_4_eco_routed.odb``)
     - detailed route repeated round d's counts (45,618 after iteration 0, 517 after 9); stopped by the end of the session
   * - f
     - supplies connected for cells that global_connect skips (commit 6d54009); six threads
     - routed, finished and checked by the sign-off; setup -35.874 ns at ss (below)

Round d in figures (the resizer's own estimates for changed nets, not extracted):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 346 slew and 10 capacitance violations found, 222 cells resized, 65 buffers in 352 nets, setup then -2.514 ns
   * - repair_timing -setup
     - -2.514 to -0.478 ns, TNS -319.2 to -43.4 ns, 1,891 cells sized up, 112 cloned, 3 buffers, 568 pin swaps, 82 endpoints left
   * - repair_timing -hold
     - 64 hold buffers, worst hold +0.051 ns estimated
   * - ports
     - one buf_4 each for ``scan_in[5]`` and ``scan_out[2]``
   * - legalization
     - only new and resized cells moved, at most 29.7 um
   * - nets routed again
     - 4,390, after an incremental global route of about 30 minutes that ended congested (GRT-0115)
   * - detailed route
     - 45,618 violations after iteration 0, 4,882 after 3, 86 after 12, 40 after 15, none after about 30 iterations (33 minutes)
   * - antenna check
     - 4 violations, 27 diodes, then DRT-0352

Round f: routed, finished and checked
-------------------------------------

Round f ran the stage of commit 6d54009 on route10's routed database at six threads, with the sign-off SPEF of route10. The stage first connects the supply pins that the flow leaves unconnected until its finishing stage, and releases the one dont_touch cell that global_connect skips:

    dint eco before: worst setup -3.385 ns, worst hold -0.324 ns, 3036 slew and 23 capacitance misses
    dint eco: 1 cells without supply nets after global_connect: txclk_delay
    dint eco: 0 cells still without supply nets:

(The first attempt, at commit 54b33dd, took every cell without a supply net for a dont_touch cell, held 507,741 cells and would have repaired nothing; it was stopped at once. The second lost the port-buffer query in the edit and stopped with ``invalid command name "dint_is_buffer"``.)

The repairs matched round d (222 cells resized and 65 buffers for slew and capacitance; 1,719 cells sized up, 109 cloned, 572 pin swaps for setup; 64 hold buffers; legalization moved only new and resized cells, at most 29.7 um), and 4,390 nets lost their wires. The incremental global route ended congested (GRT-0115, allowed), and the detailed route reached no violation (45,608 after iteration 0, 13,329 after 1, 11,375 after 2, 0 after about 80 minutes). ``5_4_eco_routed.odb`` was written then. The antenna check found 94 nets over the ratio; the repair added 1,134 diodes in five passes, and the detailed route after it had 37,712 violations after iteration 0 and 13,554 after iteration 2, at about eight minutes an iteration. It was stopped there, because it would not have ended in time for the finishing stages and a sign-off run in the session. ``runs/eco10/resume_routed.tcl`` wrote ``5_4_eco.odb`` from the checkpoint with fill and supplies and without the antenna repair, and the flow's ``finish`` target ran on it.

Sign-off checks on the result (``signoff run signoff/dint.toml -j 7 --only placement,macros,grid,routing,antenna,power,ir,parasitics,slack,clocks,electrical,equiv,structure,crossings,lvs --out build/signoff/eco10f``, with the configuration and constraints unchanged since commit 4fdf419, not recorded in ``signoff.csv``):

::

    FAIL  structure    5 of 7 items passed, 93 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold36835.A
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_in[5]
    FAIL  antenna      0 of 1 items passed, 677 s
            fail nets: 94 nets break an antenna rule: ...
    FAIL  grid         7 of 8 items passed, 898 s
            fail pending/*: nothing fails under the pending row dint:grid: remove the row
    OPEN  electrical   7 of 19 items passed, 1192 s
            fail slew/func/ss_100C_1v60: 2250 pins over; worst clone36756/A 27.1 ns (at most 1), u_asm/u_win/_29848_/Y 24.46 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 83 pins over; worst u_asm/u_win/_27999_/X 1530 fF (at most 336), u_asm/u_win/_28333_/Y 1289 fF (at most 135.5)
    OPEN  slack        41 of 45 items passed, 1193 s
            fail setup/func/ss_100C_1v60: -35.874 ns (at least 0), u_asm/u_win/g_couple[3].onehot_q[33]$_DFF_P_/Q to u_asm/u_win/g_couple[4].pend_q[0]$_DFF_PN0_/D; 272 of 31413 endpoints miss, by 5805 ns in all
            fail setup/func/tt_025C_1v80: -12.392 ns (at least 0), ...; 214 of 31413 endpoints miss, by 1611 ns in all
            fail setup/func/ff_n40C_1v95: -2.2462 ns (at least 0), u_asm/u_win/older[5]$_DFFE_PN1P_/Q to u_asm/u_win/g_couple[4].wait2_q[0]$_DFF_PN0_/D; 99 of 31413 endpoints miss, by 22.28 ns in all
            fail setup/shift/ss_100C_1v60: -10.007 ns (at least 0), ...; 118 of 31410 endpoints miss, by 662 ns in all
    FAIL  ir           2 of 3 items passed, 1294 s
            fail pending/*: nothing fails under the pending row dint:ir: remove the row

What the round shows:

- The supply fix works: grid and ir now fail only on their stale pending rows (as on route12, ``route12.rst``).
- Hold is met in both modes at every corner (route10: -0.324 ns at ss).
- Setup and slew are far worse than before the stage. The rerouted nets went round the full window tiles: in the sign-off SPEF at ss, 104 nets carry over 0.6 pF and 44 over 1 pF, where route10 had one net over 0.6 pF and none over 1 pF (route12: two and none). The worst path runs through ``u_asm/u_win/_03611_`` (1.16 pF on a nor4_4, 23.55 ns slew) and ``net23104`` (1.32 pF, 4.13 ns of wire). This is the detour that ``flow/antenna.tcl`` records for incremental routes in the window's full tiles, now in the ECO stage: an incremental global route that ends congested does not rip up and reroute, it sends the new nets round. The stage's own timing before routing (-0.478 ns in round d) says nothing of it.
- The port buffer for ``scan_in[5]`` renamed the port's net, and the written netlist then left the renamed net undriven. Commit 11a455c keeps the port on its net and moves the cells behind the buffer; a netlist written from route10 with that change gives ``scan_in_5_port_buffer (.A(scan_in[5]), .X(scan_in_5_core))`` and ``assign scan_out[2] = \u_apb/core_ready_p ;``. It has not been run in the stage.
- The clock reports (own script, extracted parasitics) on the result give core_clk insertion 4.498 ns and skew 1.962 ns at ss, skew 0.829 ns at ff: route10's tree, which the stage does not touch. Lanes and transmit pass.
- The 94 antenna nets are those whose routes the stage replaced; the stage's own antenna repair was stopped for time.

Next for the stage: repairs that keep each cell's footprint and pins (sizing within a footprint, no new buffers in the window) so that few nets are routed again, or a full global route in place of the incremental one before its detailed route; and the antenna repair with a margin (``place12.rst``).
