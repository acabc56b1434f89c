Run route21: the packer that takes every beat, routed, finished and signed off
==============================================================================

Route21 took route20c's global routes (the RTL of 342f1aa, the flow of ceba6f6, ``route20.rst``) through ``make route`` of commit 223f478 at 14 threads, in the worktree whose build folder holds route20c. That commit's route stage is ORFS's, with the antenna rounds run by ``flow/detail_route.tcl``, which writes the database after the first route and after each round and prints each step's wall time. ``runs/route21/after.sh`` (commit b24f90d) then finished the routed database with ORFS's ``do-finish`` and ``do-gds`` and ran the whole sign-off (``scripts/signoff.sh --record``). The ECO stage was not run (below).

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 87917.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   dint detailed_route 0 took 4760 s
   [INFO ANT-0002] Found 230 net violations.
   [INFO GRT-0015] Inserted 426 diodes.
   dint detailed_route 1 took 1037 s
   [INFO ANT-0002] Found 32 net violations.
   [INFO GRT-0015] Inserted 68 diodes.
   dint detailed_route 2 took 549 s
   [INFO ANT-0002] Found 4 net violations.
   [INFO GRT-0015] Inserted 5 diodes.
   dint detailed_route 3 took 541 s
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   dint detailed_route 4 took 230 s
   [INFO ANT-0002] Found 0 net violations.
   dint route stage took 7273 s

.. list-table:: Route stage, wall time
   :header-rows: 1

   * - Step
     - Route18 (grt17a, 12 and 10 threads)
     - Route21 (route20c, 14 threads)
   * - Violations after iteration 0 (met1 shorts)
     - 103,526 (50,762)
     - 87,917 (35,744)
   * - First route
     - 28 iterations, 11,123 s
     - 22 iterations, 4,760 s
   * - Antenna rounds (nets before each)
     - five (265, 35, 8, 3, 2), 16,959 s
     - four (230, 32, 4, 1), 2,513 s with their repairs
   * - Diodes of the rounds
     - 569
     - 500
   * - Route stage
     - 28,082 s (7 h 48 min)
     - 7,273 s (2 h 1 min)

The route stage took a quarter of route18's. The first route began from 15% fewer violations and 30% fewer met1 shorts and needed six iterations fewer, and each antenna round routed again from far fewer violations (round 1: 13,193 against route18's 21,486, and 17 min against 2 h 5 min). The thread counts differ (14 against 12 and 10), and what in route20c's placement and global routes makes the router's work lighter was not measured. The routed wire is 7,855,858 um with 824,812 vias. Fill and the copy to ``5_route.odb`` ended the ``make route`` run 2 h 2 min after it began, and finishing with the GDS took 8 min.

.. image:: route21/routing.png

The picture is the flow's final report of the finished layout. Global routing of route20c ended with no overflow (``route20.rst``), so no congestion picture is committed.

Routed timing before the antenna rounds
---------------------------------------

The sign-off's extraction, slack and electrical checks on ``5_2_route_dr0.odb`` (``signoff run signoff/dint.toml --only parasitics,slack,electrical -D routed=5_2_route_dr0 -j 2``, beside the antenna rounds)::

   fail setup/func/ss_100C_1v60: -2.1057 ns (at least 0), u_asm/u_win/g_couple[7].pend_q[2]$_DFF_PN0_/Q to u_asm/u_win/g_couple[0].wait2_q[4]$_DFF_PN0_/D; 195 of 31823 endpoints miss, by 288.5 ns in all
   fail slew/func/ss_100C_1v60: 921 pins over; worst u_asm/u_win/_31956_/A 2.004 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_asm/u_win/place29954/X 511.4 fF (at most 495.3)
   fail slew/func/tt_025C_1v80: 9 pins over
   figures: period_ns=13.333 setup_slack_ns=-2.1057 hold_slack_ns=0.0255

The window's loop lost 1.28 ns between the end of global routing (-0.823 ns) and the first detailed route, against 0.83 ns for route18 (-0.280 to -1.113 ns). The worst path has 29 cells after the launching register, 13 of them buffers, and several of its nets carry 160 to 456 fF of routed wire and pins (``u_asm/u_win/place34209/X``, a ``buf_12`` with 27 loads and 455.8 fF; ``place24782/X``, 239.3 fF; ``place20905/X``, 204.7 fF). The flow's own final report, with its extraction and no OCV, gives -1.54 ns and TNS -176.88 ns.

Whole sign-off
--------------

``scripts/signoff.sh --record`` (commit 0188584, ``-j 10``) on the finished layout took 1 h 13 min in all, the command's DRC 41 min of it. The command's verdict::

   SIGNOFF FAIL dint (not signed off): 27 passed; failed: rebuilt, record; open: slack, electrical; not applicable: frozen, levels, faults
   figures: bench_throughput_milli=800 bench_peak_milli=1000 bench_latency_cycles=12 synth_cells=61008 die_area_um2=7.4892e+06 core_area_um2=7.3419e+06 cell_area_um2=1.0922e+06 wire_length_um=7.8559e+06 power_mw=138.03 period_ns=13.333 setup_slack_ns=-2.1069 hold_slack_ns=0.025196 timed_endpoints=74032 exceptions=22 excepted_endpoints=12828 max_delays_ns=53.333

``rebuilt`` failed because ``views/`` still held route18's views. Route21's, written by the same script from the sign-off's extraction and read back (LEF outline and pins, both SDC alone on ``dint.v``, 646 arcs a corner with the largest difference 0.6 ps at ss, 0.4 ps at tt and 0.3 ps at ff), were then committed (833290f), and ``signoff run --only rebuilt`` passed on route21's folder (4 of 4). ``record`` failed only on its pending row: the run wrote its 16 figures into ``runs/signoff.csv``, and the row, which had nothing left to hold, was dropped in the same commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Route21
     - Route18 (RTL before the packer change of commit 11927fa)
   * - setup, func
     - -2.107 ns at ss (195 of 31,823 endpoints, TNS -284 ns), +1.578 at tt, +1.687 at ff
     - -1.188 ns at ss (199 endpoints, TNS -115.9 ns), +1.621, +1.716
   * - setup, shift
     - +16.725, +17.702, +18.080 ns
     - +17.227, +17.979, +18.175 ns
   * - hold, func and shift
     - +0.152 / +0.050 / +0.025 ns at ss / tt / ff
     - +0.136 / +0.078 / +0.013 ns (func)
   * - electrical
     - 921 slew misses at ss in each mode (9 at tt, none at ff), worst ``u_asm/u_win/_31956_/A`` 2.005 ns; 2 capacitance misses at ss (``u_asm/u_win/place29954/X`` 507.5 fF against 495.3 fF)
     - 633 slew misses at ss, 1 capacitance miss
   * - drc, lvs, routing, antenna
     - pass (DRC 3 of 3 in 2,470 s, LVS 11 of 11)
     - pass
   * - ir
     - 0.911 mV on VDD, 0.882 mV on VSS (0.05%)
     - the same
   * - power, func at tt on the workload
     - 138.0 mW (an estimate, from the macros' typical view and configured power)
     - 137.7 mW
   * - every other check
     - pass: lock, design, size, structure, bench, equiv, coverage, crossings, placement, gatesim, mutants, grid, macros, parasitics, corners, rtl, constrained, clocks, exceptions, sdc, goals
     - pass

The worst setup path (``route21/setup_func_ss.txt``) is the loop path of the first route, 1 ps worse after the antenna rounds. The worst hold path at ff (``route21/hold_func_ff.txt``) runs between two ``u_wft`` table registers (``g_entry[4].parity_start_q[52]`` to ``g_entry[10].parity_start_q[52]``) at +0.025 ns.

The finished layout holds 84,051 standard cells without taps and fill (10,667 of them antenna diodes, 15,299 timing repair buffers) and the nine macros, at 49.5% utilization; the die is 3,454.4 x 2,168.0 um (7,489,200 um2).

The own scripts on the final netlist and layout: the scan shift through all eight chains passes, and so does the four-state simulation after reset. The clock reports with the sign-off's extraction (``route21/clocks_ss.txt``, ``route21/clocks_ff.txt``)::

   figure                                   ns    limit        extreme pins
   core_clk insertion                    3.823    3.500  FAIL  u_asm/u_win/g_couple[7].onehot_q[47]$_DFF_P_/CLK (14011 flops, 18 macro pins)
   core_clk skew                         0.510    0.600  PASS  late: u_asm/u_win/g_couple[7].onehot_q[47]$_DFF_P_/CLK 3.823, u_pgm/st_wr_addr[5]$_DFF_P_/CLK 3.313
   lane 0 data-minus-clock spread        0.064    1.500  PASS
   lane 0 capture insertion              1.139    2.000  PASS
   lane 1 data-minus-clock spread        0.057    1.500  PASS
   lane 1 capture insertion              1.202    2.000  PASS
   transmit clock-to-pin spread          0.343    1.000  PASS
   (ff) core_clk insertion 1.376, skew 0.168 PASS; lanes 0.023 / 0.434 and 0.021 / 0.458 PASS; transmit 0.110 PASS

The skew now meets its limit at ss (route18: 0.649 ns), but the insertion misses it by 0.323 ns at the window's couple registers, whose gated branches come out latest, as in route12. The core_clk tree's worst pin slew at ss is 0.820 ns (``core_clk_leaf_2268/A``). The clock path to the latest pin, reported without the constraints' derates (3.459 ns)::

   core_clk_root_1/X (clkbuf_16)                       0.472   13.953
   core_clk_delay_254/X (clkdlybuf4s25_2)              0.617   14.570
   u_asm/u_win/g_couple[7].u_icg/u_cell/GCLK (sdlclkp_4) 0.403 14.973
   core_clk_region_96/X (clkbuf_16, 26 loads, 260 fF)  0.501   15.475
   core_clk_delay_588/X (clkbuf_2)                     0.374   15.849
   core_clk_group_778/X (clkbuf_16, 1 load, 268 fF)    0.453   16.301
   core_clk_leaf_2139/X (clkbuf_8)                     0.488   16.789

The branch carries two balancing stages, one before the gate and one after its region buffer, and its group buffer drives 268 fF of wire into a single leaf buffer, so the leaf stands far from its group. Why the branch comes out 0.5 ns later than route18's latest was not looked into further.

ECO stage
---------

``runs/route21/eco.sh`` ran the ECO stage (``flow/eco.tcl``, 8 threads) on the filled database with the sign-off's extraction of it (``signoff run --only parasitics -D routed=5_3_fillcell``) after the whole sign-off, in 15 min::

   dint eco before: worst setup -2.107 ns, worst hold 0.025 ns, 921 slew and 2 capacitance misses
   dint eco: setup miss -2.107 ns is deeper than the ECO limit of 0.50 ns and is left alone
   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 56 instances.
   [INFO RSZ-0038] Inserted 21 buffers in 101 nets.
   dint eco: 77 changed cells, 202 nets to route again (bounds 250 and 1000)
   dint eco: longest rerouted net before u_asm/u_win/net22890, 2304.6 um
   dint eco: longest rerouted net after u_asm/u_win/net22890, 2322.4 um
   dint eco: detour on u_asm/u_win/net29954, 391.4 um against 226.9 um
   dint eco: detour on u_asm/u_win/net29977, 1210.3 um against 736.4 um
   dint eco: detour on net36246, 2060.3 um against 913.8 um
   dint eco: detour on net36247, 628.4 um against 393.4 um
   dint eco: detour on net36255, 1271.4 um against 618.6 um
   dint eco: detour on net36257, 1319.5 um against 632.6 um
   Error: eco.tcl, 365 dint eco: 6 rerouted nets went round, see 5_4_eco_routed.odb

The stage stayed within its bounds but failed its detour check, as on route18 (7 detours) and route12 (7), so nothing from it was taken and the signed-off layout is the one without it. The resizer counted 101 nets with slew misses where the sign-off counts 921 pins, as on route18 (74 against 633); why it sees so few was not looked into.

Not run
-------

The ECO stage was not part of the signed-off run, since it would have changed the layout after the sign-off had started; it ran afterwards (above). A ``make signoff`` from a clean checkout in one go was not run: its stages as measured take 1 h 57 min to the end of global routing at 8 threads (route20c), 2 h 2 min for the route stage and fill at 14, 8 min for finishing and 1 h 13 min for the sign-off script, 5 h 20 min in all against the 5 h aimed at.
