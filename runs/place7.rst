Runs place6 and place7: two remedies for the overflow of grt5
=============================================================

Each ran from the floorplan of the main flow in a work folder of its own, with one setting changed on make's command line against the settings of commit 4032406. Run place6 lowered ``PLACE_DENSITY`` from 0.45 to 0.40. Run place7 kept 0.45 and gave every window cell two free sites on each side in place of one (``WINDOW_PADDING=2``). Both went on through the clock tree stage to global routing. The placement figures are at ss with ideal clocks and the functional constraints (``flow/report.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - place5 (0.45, padding 1)
     - place6 (0.40, padding 1)
     - place7 (0.45, padding 2)
   * - Placed cells
     - 64,509
     - 65,341
     - 64,815
   * - Utilization
     - 46.2%
     - 46.3%
     - 46.3%
   * - WNS / TNS at placement (ns)
     - -0.10 / -0.57
     - -1.32 / -92.15
     - -1.19 / -92.27
   * - Worst hold at placement (ns)
     - +0.28
     - +0.43
     - +0.40
   * - Flow WNS / TNS after the clock tree stage (ns)
     - +0.003 / 0.00
     - -0.048 / -0.1
     - 0.000 / 0.00
   * - Transmit spread chosen by the flow at ss (ns)
     - 0.50
     - 0.37
     - 0.69
   * - Global routing overflow after 5, 10, 15 and 20 extra iterations
     - 3,850, 1,757, 1,175, 1,151
     - 1,973, 650, 288, 156 (127 after 25)
     - 5,578, 3,009, 2,127, 2,526

The wider padding made global routing worse at every step. The worst setup path of both new placements is again the window's select-and-mark loop (``g_couple[3].pend_q[2]`` to ``g_couple[7].pend_q[1]`` in place7), now 1.2 to 1.3 ns short with ideal clocks, because the loop's 20 stages are spread further apart. The congestion picture of place7 after 20 iterations (``place7/congestion.png``) has the dense patch moved to the north-east part of the window and grown, and the same row of overflow along the pin edges of the four south macros as grt5.

At a density of 0.40 the overflow fell four times faster than at 0.45 and was at 288 after 15 iterations (``place6/congestion.png``) and 127 after 25, while the flow's setup after the clock tree stage stayed within 0.05 ns of met. Wider padding of the window alone made routing worse, because it stretched the window's wiring without thinning the dense patch. The density of 0.40 is now the setting (``flow/place.mk``). Global routing of place6 was in its last iterations at 127 overflows when this record was written, so it will not end free of overflow, and more than the density is needed.

The row along the pin edges of the south macros is in every picture. A soft placement blockage along those edges is the next change to try if routing of place6 does not clear.

Not run: the end of global routing of place6, and detailed routing of either placement.
