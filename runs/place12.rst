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
