Runs route20 and route20b: the packer that takes every beat, placed and globally routed
=======================================================================================

Commit 11927fa changed the ingest RTL. The packer takes a lane beat in every core cycle, with its tag look-up pipelined and a second word register per lane, and the page manager searches the free map of the same cycle instead of waiting for a fresh search. Route20 took that RTL through ``make grt NUM_CORES=8`` in an empty build folder, with the flow of route18 unchanged.

Route20
-------

.. list-table:: Route20 stages, wall time at 8 threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan
     - 2 min 53 s, 1 min 4 s
   * - Global placement
     - 12 min 59 s
   * - Placement repair, detailed placement
     - 9 min 58 s, 4 min 30 s
   * - Clock tree
     - 9 min 18 s
   * - Global routing, first route
     - 7 min 51 s, stopped

Synthesis gave 60,938 cells (route12's netlist: 59,249). The packers have 838 and 816 cells, the page manager 5,306. The ORFS reports give the core_clk group at -0.56 ns after detailed placement and -1.01 ns after the clock tree, both on the window's select-and-mark loop (``g_couple[1].onehot_q[22]`` to ``g_couple[4].pend_q[0]``), with estimated wires.

The first global route stopped on its overflow after 30 extra iterations (``GRT-0116``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            850429        341866           40.20%             1 /  0 /  2
   met2            883595        318542           36.05%             0 /  2 / 70
   met3            895261        342807           38.29%             5 /  1 / 398
   met4            563656        118522           21.03%             1 /  6 / 262
   Total          3192941       1121737           35.13%             7 /  9 / 732

Route18's global routes had no overflow with the same settings. The congestion report names 86 regions, nearly all in the thin write strips north and south of the store macros, most of them above the north row between x = 1,000 and 1,500 um, and most of the nets it lists are ``u_pgm``'s (123 of 211 names, counted with repeats, against 59 at the top level and 29 in the store and descriptor wrappers)::

   violation type: Horizontal congestion
     srcs: net:net78 net:st_wr_addr\[13\] net:u_pgm/net32588 net:u_pgm/net32579 ... net:u_pgm/net23292
     comment: capacity:15 usage:16 overflow:1
     bbox = (1014.3000, 2139.0000) - (1021.2000, 2145.9000) on Layer -

.. image:: route20/congestion.png

The placed database has 744 ``u_pgm`` cells in the north strip (above y = 1,990 um). The same flow on the RTL of 95a6bb3 (run ctrl20, ``rtl/`` of 95a6bb3 in a worktree of 11927fa, 8 threads) placed 525 there. In route20 the search of the free map feeds the write registers beside the macros through logic, since the page it finds goes into the row address of the same cycle, and the placer pulled part of that cone into the strip, whose horizontal tracks are short of room.

Ctrl20 itself stopped in detailed placement on one padding violation (``DPL-0033``, ``u_asm/u_win/place29588``), although CI had placed the same RTL and flow without error at 95a6bb3. Why the two placements differ was not looked into, and ctrl20 has no global routes to compare with.

Route20b
--------

Commit 342f1aa registers the search again, now on the next cycle's map (the input of the free map register), so a word still takes the lowest page free at the start of its cycle and never waits, while the write registers are fed from the registered page as before commit 11927fa. The bench (18 items), the five ingest unit benches, coverage and mutants pass on it. Route20b is that commit through ``make grt NUM_CORES=8`` in an empty build folder.

Its placement has 547 ``u_pgm`` cells in the north strip, near ctrl20's 525. The ORFS reports give the core_clk group at -1.99 ns after detailed placement and -2.18 ns after the clock tree, again on the window's loop, here through five wire buffers (1.5 ns) on one of its nets. Its first global route stopped on 483 overflows::

   met1            854936        338344           39.58%             0 /  0 /  0
   met2            889243        319413           35.92%             0 /  1 / 27
   met3            898657        339398           37.77%             4 /  1 / 209
   met4            567181        124713           21.99%             1 /  5 / 247
   Total          3210017       1121868           34.95%             5 /  7 / 483

The report's 29 regions are all vertical, in one row of gcells (y = 2,118.3 to 2,125.2 um) along the north macros' top edge at 2,119.1 um, each with a capacity of 0 and one net, a write register's net into a macro pin (``st_wr_data[41]``, ``net80``, ``u_store0/net34416``)::

   violation type: Vertical congestion
     srcs: net:st_wr_data\[41\]
     comment: capacity:0 usage:1 overflow:1
     bbox = (1145.4000, 2118.3000) - (1152.3000, 2125.2000) on Layer -

.. image:: route20/congestion_b.png

The floorplan had moved. ``CORE_UTILIZATION`` sizes the core from the synthesized area, which grew with the new packers, and the die came out 3,464.03 x 2,174.02 um (7,530,800 um2), over the specification's 7,500,000 um2, against route18's and ctrl20's 3,454.41 x 2,168.01 um. The north macros moved up by 6.9 um (their top edge from 2,112.2 to 2,119.1 um) and the core's top edge by 5.44 um, so the strip above them became 1.5 um thinner (40.58 against 42.04 um). Why the row of gcells above the macros lost its vertical capacity was not found. Commit ceba6f6 fixes the die and the core at route18's figures (``DIE_AREA`` and ``CORE_AREA`` in ``flow/layout.mk``).

Route20c
--------

Route20c is commit ceba6f6 (the RTL of 342f1aa with the die fixed) through ``make grt NUM_CORES=8`` in an empty build folder. The floorplan came out as route18's (core 3,429.76 x 2,140.64 um at (12.42, 13.60), die 3,454.41 x 2,168.01 um). ``signoff run --early`` on the global placement passed (lock, constrained, sdc, exceptions, placement), and the placement check of commit 46b161f found no miss at 46.8% utilization. The placement holds 68,106 cells (971,601 um2 of cell area): ``u_asm`` 36,585, ``u_wft`` 18,311, ``u_pgm`` 6,480, the packers 849 and 828, 567 of ``u_pgm``'s in the north strip (``flow/report.tcl``).

.. image:: route20/placement_c.png
 The first global route ended with no overflow, and so did every later route of the stage.

.. list-table:: Route20c, the window's loop at ss (``flow/loop_split.tcl``)
   :header-rows: 1

   * - Step
     - Slack (ns)
     - TNS (ns)
     - Cells (buffers), ns
     - Wires (ns)
     - Launch, capture clock (ns)
   * - detailed placement, ORFS report
     - -1.03
     - n/a
     - n/a
     - n/a
     - ideal
   * - clock tree, ORFS report
     - -1.46
     - n/a
     - n/a
     - n/a
     - n/a
   * - global routing, after repair_design
     - -1.762
     - -238.17
     - 24 (13), 12.906
     - 0.214
     - 3.469, 3.109
   * - after repair_timing
     - -0.787
     - -50.04
     - 25 (13), 11.387
     - 0.545
     - 3.451, 3.186
   * - after the second repair_timing
     - -0.838
     - -45.33
     - 23 (11), 11.033
     - 0.870
     - 3.443, 3.143
   * - after the final antenna repair (end of the stage)
     - -0.823
     - -71.00
     - 25 (13), 11.689
     - 0.516
     - 3.515, 3.132

The stage ended with hold at +0.02 ns, 3 nets (4 pins) over the antenna ratio, and 10,167 diodes and 1,527 jumpers in the lines of its antenna repairs (GRT-0015, GRT-0302). It took 1 h 12 min at 8 threads, and the run from synthesis to the end of global routing took 1 h 57 min. Route18's global routes (grt17a) ended at -0.280 ns, TNS -3.37 ns, with no antenna net, so route20c's are 0.54 ns worse on the loop. Detailed routing was not started, because the session could not hold route18's 7 h 48 min route stage, and the loop is short of the +0.3 ns at which detailed routing should start.

Route21 (``route21.rst``) later routed route20c's global routes in detail and took them through a whole sign-off.
