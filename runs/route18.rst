Run route18: detailed routing of grt17a
=======================================

Route18 took grt17a's global routes (grt17 with diodes on its final routes, ``grt17a.rst``) into detailed routing with the stage's settings of main at 14273b0, 12 threads. The route stage was run through ``route18/dr_save.tcl``, which does what ORFS ``detail_route.tcl`` does and also writes the database after the first route (``5_2_route_dr0.odb``) and after each antenna round, because route15a and route16 were stopped inside an antenna round and left nothing to measure. The sign-off's extraction, slack and electrical checks were run on ``5_2_route_dr0.odb`` (``signoff run signoff/dint.toml --only parasitics,slack,electrical -D routed=5_2_route_dr0 -j 3``), beside the antenna round.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 103526.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   dint detailed_route 0 took 11123 s
   [INFO ANT-0002] Found 265 net violations.
   [INFO ANT-0001] Found 341 pin violations.
   [INFO GRT-0015] Inserted 484 diodes.
   dint repair_antennas 1 took 35 s
   [INFO DRT-0199]   Number of violations = 21486.

.. list-table::
   :header-rows: 1

   * - Figure
     - route16 (grt15)
     - route18 (grt17a)
   * - Violations after iteration 0
     - 86,464 (35,121 of them met1 shorts)
     - 103,526 (50,762 of them met1 shorts)
   * - Iterations to no violation, time at 12 threads
     - 22, 2 h 29 min
     - 28, 3 h 5 min
   * - Antenna violations after the first route (nets)
     - 662
     - 265
   * - Diodes of the first antenna round, cells moved
     - 1,728, 156
     - 484, 136
   * - Violations at the start of the antenna round's route
     - 45,848
     - 21,486

The antenna round's route reached no violation after 23 iterations in 2 h 5 min (7,481 s), longer than route16's first round with three times the diodes. The check after it still found 35 nets (49 pins), and the second round put in 59 diodes (11 cells moved) and routed again from 5,614 violations; it was still routing at the session's end. ``5_2_route_ant1.odb``, routed clean with those 35 antenna nets, is kept for the next run::

   dint detailed_route 1 took 7481 s
   [INFO ANT-0002] Found 35 net violations.
   [INFO ANT-0001] Found 49 pin violations.
   [INFO GRT-0015] Inserted 59 diodes.
   dint repair_antennas 2 took 51 s
   [INFO DRT-0199]   Number of violations = 5614.

The route stage was taken up again in a later session from ``5_2_route_ant1.odb`` with ``route18/ant_cont.tcl`` (the same loop of antenna check, repair and route, from round 2 on) at 10 threads, with the flow of main at cb1aca2, whose route stage equals 14273b0's. Round 2's route started this time from 1,869 violations, not 5,614 as in the stopped attempt at 12 threads, and each round left a few new nets for the next::

   dint repair_antennas 2 took 64 s
   dint detailed_route 2 took 3687 s
   [INFO ANT-0002] Found 8 net violations.
   [INFO GRT-0015] Inserted 20 diodes.
   dint detailed_route 3 took 3590 s
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   dint detailed_route 4 took 1409 s
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   dint detailed_route 5 took 568 s
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Route stage of route18, wall time
   :header-rows: 1

   * - Step
     - Threads
     - Antenna nets before, diodes
     - Time (s)
   * - first route (28 iterations)
     - 12
     - n/a
     - 11,123
   * - round 1
     - 12
     - 265, 484
     - 7,516
   * - round 2
     - 10
     - 35, 59
     - 3,751
   * - round 3
     - 10
     - 8, 20
     - 3,631
   * - round 4
     - 10
     - 3, 4
     - 1,456
   * - round 5
     - 10
     - 2, 2
     - 605
   * - in all
     - 
     - 569 diodes
     - 28,082 (7 h 48 min)

Each round moves a few cells for its diodes and routes their tiles again, and the wires that the router lays there bring new nets over the limit (round 4's three nets were none of round 3's eight). The stopped attempt at round 2 (about an hour at 12 threads) is not counted. The route stage alone is longer than the five hours asked for ``make signoff``; the rounds, not the first route, are most of it, and they come from the window's full tiles (``gpl19.rst`` shows that a larger antenna margin at global routing would not prevent them).

The diodes at the end of global routing took the antenna violations after the first route from 662 to 265 nets and the first round's diodes from 1,728 to 484, but did not remove the rounds, because the router's wires in the window differ from the global routes (below). A round's cost follows the window's congestion rather than its number of diodes, since any diode moved into a full tile makes the router work through that tile again. The first route itself took longer, and its met1 shorts after iteration 0 rose from 35,121 to 50,762. Grt17a carries 2,379 diodes more than grt17, each beside a gate of the net it protects; whether they or grt17's other differences from grt15 (its clock tree and routes) cause the extra shorts was not measured.

Routed timing before the antenna round
--------------------------------------

From the sign-off's own extraction of ``5_2_route_dr0.odb`` (every mode and corner, propagated clocks, 5% OCV):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Setup misses, total (ns)
     - Hold (ns)
   * - func, ss
     - **-1.113**
     - 198, -112.8
     - +0.318
   * - func, tt
     - +1.620 (output setup), +3.481 (register)
     - 0
     - +0.074
   * - func, ff
     - +1.716 (output setup), +3.488 (register)
     - 0
     - +0.011
   * - shift, ss, tt, ff
     - +17.228, +17.980, +18.175
     - 0
     - +0.281, +0.074, +0.011

The same database with the flow's constraints (``route18/endpoints.tcl``) has 205 failing endpoints at ss, 203 in the window and two transmit data registers (``u_tx/tx_data[6]`` and ``[11]``), WNS -1.113 ns and TNS -113.27 ns. Hold now closes at every corner in both modes (route12: -0.010 ns at ff). Electrical: 643 pins over the 1 ns slew limit at ss (34 at tt, 4 at ff), worst ``u_asm/u_win/_32887_/B1`` and the antenna diode on the same net at 2.514 ns, and one output over its capacitance limit at ss (``u_asm/u_win/place27513/X``, 325 fF against 199 fF). The report of the slow corner lists 800 pins over the limit: 212 on window cells, 381 antenna diodes, 162 SRAM macro inputs (among them ``addr0`` of every macro) and 41 in ``u_pgm`` and ``u_tx``; the check counts 643, and how its count relates to the report's 800 was not looked into. The macro read outputs now pass at ff (worst ``u_store7`` ``dout1[2]`` 10.4 fF against 27.6 fF), and the port buffer item passes (no port meets logic without a buffer). Route12 had 1,216 slew misses, 18 capacitance misses at ss, both macro outputs over at ff and two bare scan ports.

The loop
--------

``scripts/loop_report.tcl`` with the sign-off's SPEF of the same database::

   dint loop routed: slack -1.113 ns, from u_asm/u_win/g_couple[6].pend_q[1]$_DFF_PN0_/Q to u_asm/u_win/g_couple[2].wait2_q[0]$_DFF_PN0_/D
   dint loop routed: clock to output 0.923 ns, 24 cells 12.421 ns (12 of them buffers), wires 0.215 ns, launch clock 3.061 ns, capture clock 2.819 ns

.. list-table:: The loop's worst path at each stage (slow corner)
   :header-rows: 1

   * - Stage, run
     - Slack (ns)
     - Clock to output (ns)
     - Cells after the flop, buffers, delay (ns)
     - Wires (ns)
     - Launch, capture clock (ns)
   * - placed, place13 (ideal clocks)
     - -1.422
     - 1.097
     - 26, 14, 12.357
     - 0.201
     - ideal
   * - global routing, grt17a
     - -0.280
     - 0.944
     - 29, 17, 11.341
     - 0.139
     - 2.914, 2.704
   * - routed, route18 before the antenna round
     - -1.113
     - 0.923
     - 24, 12, 12.421
     - 0.215
     - 3.061, 2.819

From global routing to the routed layout the loop lost 0.83 ns, nearly all of it in its cells, whose loads grew: in the worst routed path a ``buf_2`` drives 137 fF with a 1.04 ns slew in 1.12 ns, an ``o2111a_2`` drives 107 fF in 0.72 ns, and a ``clkbuf_4`` 110 fF in 0.89 ns. The launch-capture gap stayed at 0.21 to 0.24 ns. The wires' own delay is 0.2 ns.

The cause is the window's routed capacitance. The global-routing estimate of grt17a (``estimate_parasitics -global_routing -spef_file``) was compared net by net with the sign-off's extraction of route18 at ss (``route18/spef_compare.py``)::

   nets: 71300 estimated, 71300 routed, 71300 in both
   window: 24927 nets, estimate 561.3 pF, routed 645.2 pF (x1.150); routed/estimate per net 5% 0.26, median 0.96, 95% 1.39
   rest: 46373 nets, estimate 898.3 pF, routed 895.9 pF (x0.997); routed/estimate per net 5% 0.22, median 0.82, 95% 1.19

Outside the window the estimate matches the routed block within 0.3%. The window's nets come out 15% heavier, and one in twenty by 39% or more, which is where the detailed router leaves the global routes in the window's full tiles. Timing repair at global routing therefore sizes the loop for loads it does not get. Either repair at global routing must hold the window to a margin of about 1 ns, or the window's tiles must leave the router room to follow its guides; neither has been tried.

The window's cells by function
------------------------------

On place13's placement (``route18/window_classes.tcl``), each window cell is classed by the fan-in cones it lies in: that of the 96 ``pend_q`` and ``wait2_q`` registers (selection and marking) and that of the window's 1,810 other registers (slot state, read addresses and the capture muxes that load the couples' data)::

   class: registers 1906 cells 58341 um2
   class: loop_only 5376 cells 47149 um2
   class: both 8864 cells 69747 um2
   class: other_only 8074 cells 110665 um2
   class: neither 359 cells 4148 um2

So 14,240 cells (117,000 um2) feed the loop's endpoints, of which 8,864 also feed other registers, and 8,074 cells (110,700 um2, the capture muxes among them) feed only the data and address registers. The cone of the same registers, with its source registers (``route18/loop_cone.tcl``, 15,563 cells), spans 1,350 um of the channel's length and 310 um of its height (5th to 95th percentile of cell positions), against 1,980 by 510 um for the whole window.

ECO trial route18e
------------------

The ECO stage (``flow/eco.tcl`` of 14273b0) was run on the first route after the fill stage, with the SPEF of the sign-off's extraction above, at three threads beside the antenna round::

   dint eco before: worst setup -1.113 ns, worst hold 0.011 ns, 643 slew and 1 capacitance misses
   dint eco: setup miss -1.113 ns is deeper than the ECO limit of 0.50 ns and is left alone
   dint eco: 55 changed cells, 175 nets to route again (bounds 250 and 1000)
   dint eco: longest rerouted net before u_asm/u_win/net19912, 2378.5 um
   dint eco: longest rerouted net after u_asm/u_win/net22103, 3358.0 um
   dint eco: detour on u_asm/u_win/net22383, 3296.8 um against 530.7 um
   dint eco: detour on u_asm/u_win/net22103, 3358.0 um against 788.1 um
   Error: eco.tcl, 365 dint eco: 11 rerouted nets went round, see 5_4_eco_routed.odb

The repair of slew and capacitance stayed well inside the stage's bounds, and its detailed route reached no violation after 16 iterations, but 11 of the 175 rerouted window nets went round, up to 6.2 times their length before, so the stage failed as it must and nothing was taken. This is eco12's failure again on a new layout: the changed nets are routed again through the window's full tiles, which the first route's own wires fill. Timing after the ECO was not measured.

Finishing and the whole sign-off
--------------------------------

``route18/after.sh`` filled the routed database (``do-5_3_fillcell``), extracted it with the sign-off's own extraction (``signoff run signoff/dint.toml --only parasitics -D routed=5_3_fillcell``, 616 s at 10 threads) and started the ECO stage beside the finishing stage. Its finishing step called ORFS's plain ``finish`` target, which found the copied synthesis and floorplan results older than their sources and began the flow again from synthesis; it was stopped in global placement, after it had written new synthesis, floorplan and ``3_1``/``3_2`` placement files. The routed databases (``5_2_route.odb``, ``5_3_fillcell.odb``) were not touched, the rewritten files were put back from place13's folder (the new ``1_2_yosys.v`` differed from place13's in its source paths), and ``route18/finish.sh`` finished with ORFS's ``do-finish`` and ``do-gds`` targets, which rebuild nothing upstream (10 min), then ran ``scripts/signoff.sh`` of cb1aca2 in the worktree whose ``build/`` is route18's folder.

The command's verdict::

   SIGNOFF FAIL dint (not signed off): 27 passed; failed: rebuilt, record; open: slack, electrical; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Route18 (whole sign-off, 6_final)
     - Route12
   * - slack
     - open: setup -1.188 ns at ss in func, 199 endpoints, TNS -115.9 ns; tt +1.621, ff +1.716; shift +17.227, +17.979, +18.175; hold +0.136 / +0.078 / +0.013 ns (func, ss / tt / ff), +0.281 / +0.078 / +0.013 ns (shift)
     - setup -3.082 ns, hold -0.010 ns at ff
   * - electrical
     - open, 11 of 19: 633 slew misses at ss in each mode (18 at tt, 4 at ff), worst ``u_asm/u_win/_32887_/B1`` and ``ANTENNA_3374/DIODE`` at 2.513 ns; one capacitance miss at ss (``u_asm/u_win/place27513/X``, 325.1 fF against 198.7 fF); macro outputs at ff and port buffers pass
     - 1,216 slew and 18 capacitance misses, two macro outputs, two bare ports
   * - rebuilt
     - error: no ``build/handoff/dint.lef``, since the script built the views after the command (below)
     - not in that run
   * - record
     - fail, 16 of 18: setup slack -1.188 against route12's -3.0819 ns in ``runs/signoff.csv`` (tolerance 0.267), excepted endpoints 11,276 against 11,354; the run was made without ``--record``
     - written by that run
   * - drc, lvs
     - pass, 3 of 3 in 4,042 s; pass, 11 of 11
     - pass
   * - routing, antenna, grid, ir, clocks, power, gatesim, equiv, crossings, structure, rtl, macros, placement, sdc, constrained, exceptions, corners, parasitics, size, design, bench, coverage, mutants, goals, lock
     - pass
     - pass (ir and rtl since route12)

Figures of the run (its ``figures`` line): power 137.66 mW on the workload in func at tt (standard cells 47.5 mW and the macros' 36.2 mW from the instance table, and 6 mW a macro from the sign-off configuration, so an estimate), standard-cell area 1,065,100 um2, wire length 7,630,000 um, die 7,489,200 um2, 73,091 timed endpoints. Static IR drop 0.911 mV on VDD and 0.882 mV on VSS (0.05%). Mutants: 27 of 30 and 19 of 20 in control, the four survivors those of ``doc/testplan.rst``. The routed database holds 81,251 standard cells, 10,267 of them antenna diodes, besides 62,139 tap cells.

The own scripts on the final netlist and layout: the scan shift through all eight chains passes, and so does the four-state simulation after reset. The clock reports with the sign-off's extraction (``route18/clocks_ss.txt``, ``route18/clocks_ff.txt``)::

   figure                                   ns    limit        extreme pins
   core_clk insertion                    3.304    3.500  PASS  u_pgm/st_wr_data[42]$_DFF_P_/CLK (13858 flops, 18 macro pins)
   core_clk skew                         0.649    0.600  FAIL  late: u_pgm/st_wr_data[42]$_DFF_P_/CLK 3.304, u_pgm/queue[74]$_DFFE_PP_/CLK 2.655
   lane 0 data-minus-clock spread        0.081    1.500  PASS
   lane 0 capture insertion              1.138    2.000  PASS
   lane 1 data-minus-clock spread        0.054    1.500  PASS
   lane 1 capture insertion              1.120    2.000  PASS
   transmit clock-to-pin spread          0.333    1.000  PASS
   (ff) core_clk insertion 1.211, skew 0.220 PASS; lanes 0.030 / 0.435 and 0.019 / 0.428 PASS; transmit 0.136 PASS

With the clocks on met3 and met4 the window's gated branches no longer set the tree's extremes (route12: skew 0.832 ns, insertion 3.631 ns between the couple flops and ``u_store0``'s read-data flops). Insertion now meets its limit at ss, and the skew misses by 0.049 ns between two ``u_pgm`` registers, one at 3.304 ns and one at 2.655 ns; why that branch comes out late was not looked into. The worst setup and hold paths are in ``route18/setup_func_ss.txt`` and ``route18/hold_func_ff.txt``; the loop report on the filled database (``scripts/loop_report.tcl`` with the same SPEF) gives::

   dint loop routed: slack -1.188 ns, from u_asm/u_win/g_couple[6].pend_q[1]$_DFF_PN0_/Q to u_asm/u_win/g_couple[2].wait2_q[0]$_DFF_PN0_/D
   dint loop routed: clock to output 0.926 ns, 24 cells 12.492 ns (12 of them buffers), wires 0.216 ns, launch clock 3.059 ns, capture clock 2.816 ns

The antenna rounds took the loop from -1.113 to -1.188 ns and the slew misses at ss from 643 to 633.

.. image:: route18/routing.png

``route18/congestion.png`` is the final report's congestion picture of the same database.

ECO stage on the finished route (route18e2)
-------------------------------------------

The ECO stage (``flow/eco.tcl`` of cb1aca2, 4 threads, beside the finishing) on the filled database with the sign-off's SPEF, in 60 minutes::

   dint eco before: worst setup -1.188 ns, worst hold 0.013 ns, 633 slew and 1 capacitance misses
   dint eco: setup miss -1.188 ns is deeper than the ECO limit of 0.50 ns and is left alone
   [INFO RSZ-0034] Found 74 slew violations.
   [INFO RSZ-0039] Resized 44 instances.
   [INFO RSZ-0038] Inserted 12 buffers in 74 nets.
   dint eco: 56 changed cells, 174 nets to route again (bounds 250 and 1000)
   [INFO DRT-0199]   Number of violations = 49.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   dint eco: longest rerouted net before u_asm/u_win/net19912, 2378.5 um
   dint eco: longest rerouted net after u_asm/u_win/net22103, 3400.5 um
   dint eco: detour on u_asm/u_win/net22615, 2007.3 um against 971.3 um
   dint eco: detour on u_asm/u_win/_11391_, 233.5 um against 89.3 um
   dint eco: detour on u_asm/u_win/net22616, 2218.3 um against 166.3 um
   dint eco: detour on u_asm/u_win/net22603, 2930.1 um against 657.3 um
   dint eco: detour on u_asm/u_win/net22383, 1543.0 um against 532.0 um
   dint eco: detour on u_asm/u_win/net27496, 1421.9 um against 490.0 um
   dint eco: detour on u_asm/u_win/net22103, 3400.5 um against 784.9 um
   Error: eco.tcl, 365 dint eco: 7 rerouted nets went round, see 5_4_eco_routed.odb

The stage failed as it must and nothing from it was taken. The resizer counted 74 nets with slew misses where the sign-off counts 633 pins; the resizer warned ``EST-0027 no estimated parasitics. Using wire load models.`` for the nets it changes, and whether it judged the unchanged nets from the SPEF was not checked.

Not run
-------

``signoff run`` with ``--record`` on route18, which would write its figures into ``runs/signoff.csv``.

Hand-off views
--------------

The same script then wrote route18's views from the command's extraction and read each back (16 minutes): the LEF with its 172 pins (108 on met2 on the south side, 44 and 18 on met3 on the east and west sides, the two supplies on met5), both SDC alone on ``dint.v``, and each Liberty model against the block's own timing at its corner, 646 arcs a corner with the largest difference 0.6 ps at ss, 0.5 ps at tt and 0.3 ps at ff; every check passed. The LEF and the three models are committed in ``views/``. With them in place, ``signoff run signoff/dint.toml --only rebuilt`` on route18's folder passed (4 of 4 items), where the whole run had found no built view because ``scripts/signoff.sh`` of cb1aca2 wrote the views after the command; the script now writes them first.
