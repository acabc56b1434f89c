Run place12: global routing with the slew-limited core_clk tree
===============================================================

Run place12 continues run cts12 (place11's placement, the tree of ``cts12.rst``) through global routing with the flow of commit 5954594, at four threads. Build folder ``h-tree12``; the stage reads ``4_cts.odb`` of cts12.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place11
     - place12
   * - setup WNS / TNS after repair_design and a full route
     - -1.88 / -345.95 ns
     - -1.91 / -332.79 ns
   * - setup WNS / TNS after repair_timing and a full route
     - -0.92 / -84.73 ns
     - -0.61 / -16.56 ns
   * - antenna repair
     - 2,825 violations, 11,448 diodes, 1,651 jumpers, 30 left
     - 2,696 violations, 11,062 diodes, 1,372 jumpers, 24 left
   * - setup WNS / TNS at the end of the stage
     - -1.80 / -207.48 ns
     - -1.80 / -246.38 ns
   * - hold WNS at the end of the stage
     - -0.11 ns
     - -0.00 ns
   * - overflow
     - 0
     - 0
   * - stage time
     - 1 h 06 min
     - 1 h 17 min (``antenna.tcl`` 57 min)

The lighter leaves gain 0.3 ns and most of the TNS before antenna repair, and the repair takes it back, to the same worst slack as place11. That loss is the next thing to remove before detailed routing.

Not run
-------

Detailed routing, clock reports and sign-off. The database (``5_1_grt.odb``) stands in the build folder.

Antenna repair study
--------------------

A study repeated place11's global-routing stage up to the full route after repair_timing (``h-ant/pre_antenna.odb``, -0.41 / -14.43 ns; the rerun was not identical to place11's -0.92 / -84.73 ns) and started antenna repair trials from it. No trial reached its timing report before the session's stop, so the cause of the loss is not established. What was measured:

- check_antennas without margin on that database found 1,750 nets (2,399 pins). 91 of them end on a macro pin, 559 have a pin in ``u_asm/u_win``, and the median net is about 518 um long. The long nets of the window's worst path (``net27874``, 1,311 um routed against 580 um of half-perimeter) are among them.
- With ``-ratio_margin 10`` the repair found 2,009 violations (2,851 at 30), and used 1,103 jumpers and 5,982 diodes, with 5 violations left after the last pass. The incremental route after it then ended congested (GRT-0116) and needed a full route, which did not finish.
- ``-jumper_only`` alone left 1,678 of 2,851 violations after three passes, so the diodes do most of the repair.
- Legalizing place11's diodes moved cells 33.8 um in all (at most 5.4 um), and a diode adds about 1 fF, so the loss must come from many diodes on a net or from rerouting.

A margin of 10 is the next change to try, with its timing and its result after detailed routing measured.

Antenna trials, second session
------------------------------

Two trials then ran from the same database to their timing reports, one thread each (``h-ant/trial_base30.log``, ``trial_m10.log``). Each repairs, legalizes the diodes and routes again with ``legalize_and_route`` of ``flow/antenna.tcl`` (the incremental route ended congested, GRT-0116, in both, so both routed in full):

.. list-table::
   :header-rows: 1

   * - Step
     - ``-ratio_margin 30`` (the flow's setting)
     - ``-ratio_margin 10``
   * - diodes added
     - 10,432
     - 5,982
   * - setup WNS / TNS after the diodes, before legalization
     - -0.39 / -7.11 ns
     - not reported
   * - cells moved by legalization (in the window)
     - 1,869 (826)
     - 1,266 (644)
   * - setup WNS / TNS after the full route
     - -1.22 / -129.48 ns
     - -0.71 / -51.47 ns
   * - hold WNS
     - +0.03 ns
     - +0.04 ns
   * - nets still over the ratio after the full route
     - 409 (14 on macro pins, 211 in the window)
     - 484 (19 on macro pins, 242 in the window)

Both start from -0.41 / -14.43 ns. The diodes themselves cost nothing measurable (-0.39 ns before legalization); the loss comes with legalization and the route after it, and grows with the number of diodes: the margin of 10 keeps 0.51 ns of the 0.81 ns that the flow's setting loses. A second full route of the margin-30 result gave the same -1.22 ns, so the routing order is not the cause. After either full route, 409 to 484 nets break the ratio again, because the routes changed under the diodes; in the flow those are left to the detailed router's own antenna repair. The margin of 10 has not yet been run in the flow or through detailed routing.
