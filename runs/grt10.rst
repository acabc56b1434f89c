Runs grt10: global-routing repair order on place10
==================================================

Run place10 ended its global-routing stage at -2.20 ns setup (TNS -354.8 ns) after the flow's own repair and about 14,900 antenna diodes, while the same database gave -0.04 ns with placement parasitics (``place10.rst``). Four trials repeated the stage on a copy of place10's ``4_cts.odb`` with the repair moved into ``flow/antenna.tcl`` (``SKIP_INCREMENTAL_REPAIR = 1``, ``SKIP_ANTENNA_REPAIR = 1``) and resistance-aware routing (``ENABLE_RESISTANCE_AWARE = 1``).

Cause
-----

The flow's repair after global routing reroutes the nets it changes incrementally. In the window's full tiles an incremental route cannot rip up its neighbours, so the rerouted nets went round the block at up to 4.5 times their bounding box, and each later repair moved the loss to other nets. A full route after each repair step kept the nets short.

A full route also drops the jumpers of an earlier antenna repair. In trial 3 the second antenna repair found 1,970 violations after the full route that followed timing repair, and another 5,584 diodes went in over five rounds. Legalizing the diodes beside the window's cells cost about 1 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Order after the first route
     - Setup WNS / TNS (ns)
     - Result
   * - 1
     - repair with resistance-aware incremental routes
     - none
     - stopped, ``[ERROR GRT-0183] Net u_pgm/net36121: heap underflow during 3D maze routing``
   * - 2
     - repair_design, antennas, repair_timing with incremental routes
     - -3.79 / -588.81
     - 1 h 23 min
   * - 3
     - repair_design, antennas, full route (-1.51 / -255.12), repair_timing, full route (-0.83 / -49.43), antennas, incremental route
     - -1.79 / -215.11
     - 1 h 14 min
   * - 4
     - trial 3, then repair_timing again
     - none
     - stopped, ``[ERROR EST-0104] inconsistent parasitics state`` in the last repair_timing

Trial 1 led to the incremental routes without the resistance-aware mode (``plain_incremental_mode`` in ``flow/antenna.tcl``). The first antenna repair of trials 2 and 3 found 3,166 to 3,189 violations and inserted 1,832 jumpers and 14,328 diodes over five rounds (trial 3).

Fix
---

``flow/antenna.tcl`` now runs repair_design with 20% slew and capacitance margin, a full route, repair_timing, a full route, and only then one antenna repair, followed by legalization and an incremental route. The stage's timing is printed after each step. Run place11 is the first to use it.

Not run
-------

The trials ran on place10 only, and the order of the final script (one antenna repair after the last full route) was not itself tried there. The trials' databases were not kept.
