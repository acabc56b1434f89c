Run handoff12: hand-off views of route12
========================================

The hand-off views were written from route12's final database (``6_final.odb``, ``6_final.gds``) and the parasitics that route12's sign-off run extracted at each corner (OpenRCX with the kit's max, nom and min rules for ss, tt and ff), with ``make views RESULTS=... PARASITICS=...``. No flow stage ran. Each view was then read back by ``scripts/check_views.sh``. The LEF and the three Liberty models are committed in ``views/``.

Read-back checks
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - What is compared
     - Result
   * - Abstract
     - ``dint.lef`` read into a fresh OpenROAD session with the routed database: outline, and each of the 172 pins with its use, direction, layers, sides and every shape. Obstructions over the core on li1 to met5.
     - pass: outline 3454.415 x 2168.010 um in both, 172 of 172 pins equal (VDD and VSS on met5 with 78 and 79 straps, 108 pins on met2 at the south edge, 44 on met3 at the east, 18 on met3 at the west), li1 to met5 obstructed
   * - Constraints
     - ``dint_func.sdc`` and ``dint_shift.sdc`` each read alone by OpenSTA on ``dint.v`` with the ss libraries, failing on any warning
     - pass, both, five clocks each
   * - Timing models
     - each ``dint_CORNER.lib`` alone in a fresh OpenSTA session against the block's own timing with the same corner's SPEF, under the same measurement constraints: setup and hold of every data input against its capture clock, and the late and early clock-to-output of every output, each for both data transitions
     - pass at ss, tt and ff: 646 arcs each, largest difference 0.6 ps at ss, 0.4 ps at tt, 0.3 ps at ff, against a tolerance of 1 ps

The measurement constraints put every clock at one period and phase, with zero input and output delays on core_clk, ideal input transitions, no uncertainty or derate, and the mode's false paths between ports. The outputs are loaded with 0.5 fF, which is the first load of every delay table of the models, so no interpolation enters. ``scan_en`` and ``test_mode`` are held at 0 as in the functional mode, so they have no arcs.

Forwarded clock in the models
-----------------------------

``txclk`` is ``core_clk`` inverted, and the models time it from ``core_clk`` because the generated clock cannot stand on an output of a Liberty cell. ``write_timing_model`` gave each of its two edge arcs both output transitions. One transition of each arc is right, and the other has a delay that the clock never makes. The Liberty check found them as four arcs with no path in the block at tt and ff:

.. list-table::
   :header-rows: 1

   * - ``txclk`` transition, from ``core_clk``
     - Block at ss (ns)
     - Model as written at ss (ns)
     - Model as written at tt / ff (ns)
   * - rise, from the falling edge
     - 4.648
     - 4.648
     - same as the block
   * - fall, from the rising edge
     - 4.654
     - 4.654
     - same as the block
   * - rise, from the rising edge
     - none
     - -0.020
     - 0.003 / 0.002
   * - fall, from the falling edge
     - none
     - -2.424
     - -4.337 / -5.160

``scripts/write_views.tcl`` now keeps in each edge arc of a forwarded clock's port only the transitions that the clock's own arrivals at the port show for that edge, and the header of each model lists the four tables it removed. The check then passes at every corner.

Clock reports with the sign-off's parasitics
--------------------------------------------

The hand-off clock reports use the sign-off's extraction at each corner, where ``route12/clocks_ss.txt`` and ``clocks_ff.txt`` used the flow's single extraction (``6_final.spef``). With the max-RC parasitics, core_clk insertion at ss is over its limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ss, flow SPEF
     - ss, sign-off SPEF
     - ff, flow SPEF
     - ff, sign-off SPEF
   * - core_clk insertion
     - 3.5 ns at ss
     - 3.371
     - **3.631**
     - 1.423
     - 1.292
   * - core_clk skew
     - 0.6 ns
     - **0.767**
     - **0.832**
     - 0.349
     - 0.289
   * - lane 0 and 1 spread
     - 1.5 ns
     - 0.032, 0.062
     - 0.032, 0.064
     - 0.012, 0.026
     - 0.010, 0.022
   * - lane 0 and 1 capture insertion
     - 2.0 ns
     - 1.088, 1.061
     - 1.133, 1.088
     - 0.443, 0.421
     - 0.432, 0.414
   * - transmit clock-to-pin spread
     - 1.0 ns
     - 0.505
     - 0.501
     - 0.374
     - 0.330

The figures through the macros' clock pins rest on their typical view and are estimates.

Bad inputs
----------

Two cases under ``tests/cases/`` were run on these views. ``altered_arc.sh`` raises the ss model's setup value of ``rx0_llr[0]`` for a rising input by 0.100 ns (-0.27996 to -0.17996), and the Liberty check fails on that arc alone (``MISS setup rx0_llr[0] rxclk0 rise rise -0.280 -0.180 0.100``). ``missing_pin.sh`` removes ``tx_valid`` from a copy of the abstract, and the LEF check fails with ``MISS tx_valid SIGNAL met3 east 1 not in the abstract``.

Wall time
---------

One session at a time with two threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - LEF
     - 31
   * - netlists
     - 9
   * - SDC, func and shift
     - 170, 236
   * - Liberty, ss, tt and ff
     - 72, 72, 77
   * - clock reports, ss and ff
     - 132, 133
   * - GDS and SPEF copies
     - 1
   * - LEF check
     - 5
   * - SDC checks
     - 2, 2
   * - block timing for the Liberty check, ss, tt and ff
     - 107, 95, 94
   * - Liberty checks
     - 1 or less each
   * - whole ``make views``
     - 1,241

Not checked
-----------

The clock-tree arcs of the models (``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock input) are not compared with the block. The SPEF and GDS are copies of the sign-off extraction and of the flow's GDS and are not read back. The models have one clock-to-output value for late and early, and the block's early arrivals at 0.5 fF lie within the same 1 ps of it on route12. The ``[[rebuilt]]`` entries compare the committed views with ``build/handoff`` as the last ``make handoff`` left it.
