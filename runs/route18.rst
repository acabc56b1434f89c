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

Not run
-------

The second antenna round's end, fill and finishing of the routed database, the whole sign-off run (DRC, LVS, routing, antenna, grid, IR, power) and the own scripts (clock reports, scan shift, four-state) on route18, which depend on the route stage's end.
