Trials gpl19: the loop's cells pulled together at placement, the window's wiring by function, and the antenna margin
===================================================================================================================

Short trials on the window's select-and-mark loop (DR2) and on the antenna rounds of the route stage, run beside route18's antenna rounds and sign-off. None changed the flow.

Placement with stronger timing weights (gpl19w, gpl19c)
-------------------------------------------------------

The question is whether the loop's own cells, kept together as one compact cluster, shorten its wires. Place13's floorplan (``3_2_place_iop.odb``, whose placement settings equal the head's) was placed again at two threads (``gpl19/run.sh``, branch ``gpl19``):

- gpl19w: the global placer's timing weights raised, ``GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 5`` in place of the default 1.9, so that the nets of the worst paths pull their cells together more strongly.
- gpl19c: the same, and no padding on the 4,604 cells that serve only the loop (the ``pend_q`` and ``wait2_q`` registers and the combinational window cells in their fan-in and in no other window register's fan-in, ``gpl19/padding.diff``), while every other window cell keeps one site on each side. The loop's cells then take less room than the capture muxes and slot state beside them.

.. list-table:: The loop at placement, ss, ideal clocks, placement parasitics (``scripts/loop_report.tcl``)
   :header-rows: 1

   * - Run
     - Loop slack (ns)
     - Cells on the worst path (buffers)
     - Cell delay (ns)
     - Loop cone, 5th to 95th percentile of cell positions (um)
   * - place13 (head's settings)
     - -1.422
     - 26 (14)
     - 12.357
     - x 1,987 to 3,341, y 1,074 to 1,387
   * - gpl19w (weights to 5)
     - -1.288
     - 22 (10)
     - 12.637
     - x 1,966 to 3,341, y 1,066 to 1,376
   * - gpl19c (weights to 5, loop cells unpadded)
     - -1.556
     - 22 (10)
     - 12.587
     - not measured

The placer reported the same worst slack (``GPL-0106 Timing-driven: worst slack -1.6e-08``) in both of its timing-driven passes in all three runs, and the loop's cone (``route18/loop_cone.tcl``) spans the same part of the channel in gpl19w as in place13, within 21 um. The stronger weights did not move the loop's cells; the slack differences of 0.13 ns either way come with the same cone and with fewer buffers on the worst path, and are small against the loop's miss of 1.4 ns at placement. Which nets the placer's -16 ns belongs to was not found: a standalone call of the resizer's slack search (``rsz::find_resize_slacks``) on place13's globally placed database (``3_3_place_gp.odb``) ran for about 40 minutes without an end and was stopped. A timing report on that database shows ``scan_en`` unbuffered at that point, with 14,248 loads and -102 ns against its ``set_max_delay``, but the chains are stitched only after global placement, so that net is not the placer's. Both runs were stopped at the clock tree stage; neither was taken to global routing, since neither shows at placement the gain that would justify it.

The window's routed wiring by function
--------------------------------------

The question is whether the capture muxes' wiring is what fills the window's tiles. On route18's first detailed route (``5_2_route_dr0.odb``), every net with a pin in the window was classed by its driver, with the fan-in classes of ``route18.rst``, and its routed length taken from ``report_wire_length -detailed_route`` (``gpl19/window_wiring.tcl``)::

   class                                             nets      pins    wire (um)  share
   window cell, shared                               9108     35894      1229084  37.6%
   window cell, other registers only                 8155     35716      1073559  32.8%
   window cell, loop only                            5510     16995       465266  14.2%
   window register, other                            1802      9928       176887   5.4%
   outside the window: u_asm                          197      1813        71449   2.2%
   window cell, no register                           371      1981        64411   2.0%
   outside the window: top-level buffers               96      2506        57489   1.8%
   outside the window: u_store0 to u_store7           240      1316       121197   3.7%
   window register, loop                               96       342         5287   0.2%
   (u_pgm, u_tx, u_wft)                                57       197         4345   0.1%
   total                                                                  3268973

(The eight macro rows are summed here; the script prints one row each.) The cells that feed only the data, address and slot-state registers, the capture muxes among them, drive a third of the window's wire. The cells that feed the loop's registers drive half of it: 38% from cells that also feed other window registers and 14% from the loop's own cells. Which functions the shared cells carry was not broken down. Moving the eight-to-six crossbar out of the window would take away at most a third of the window's wiring, and the shared cells' wiring would stay; so the wiring does not make the case for that architecture change on its own, and no design review of it was started.

Antenna margin at the end of global routing
-------------------------------------------

Each antenna round after detailed routing took about an hour on route18 (``route18.rst``), whatever its number of diodes. Whether a larger ratio margin for the diodes at the end of global routing would have protected the nets that broke the rule after the first detailed route was measured on grt17a's final database, which route18 routed: ``repair_antennas -iterations 1`` at a larger margin, and the nets that gained a diode compared with the 265 nets of route18's first check (``gpl19/antenna_margin.tcl``).

.. list-table::
   :header-rows: 1

   * - Ratio margin
     - Violations found on the global routes
     - Jumpers, diodes
     - Nets gaining a diode
     - Of route18's 265 nets
   * - 10 (the flow's, already in grt17a)
     - 775 (grt17)
     - 2,379 diodes
     - n/a
     - 24 had a diode and broke the rule all the same
   * - 40
     - 2,011, then 1,127 after the jumpers
     - 1,149 jumpers on 945 nets, 5,139 diodes
     - 576
     - 31
   * - 90
     - 23,116, then 21,366 after the jumpers
     - 11,154 jumpers on 7,355 nets, 109,308 diodes
     - not counted: the repair stopped in its own reroute with ``GRT-0183`` (heap underflow), once as run and once with the incremental mode set first as ``flow/antenna.tcl`` sets it
     - not counted

Route18's 265 nets broke the side-area rule at 343 pins: on met3 at 194, met1 at 80, met2 at 55 and met4 at 14, with a median ratio of 551 against the limit of 400 and one in ten over 1,210. The margin of 40 ran without the two ``global_route`` lines that the script now has before the repair; the margin of 90 ran once without and once with them. Most of them are nets whose global routes are well inside the limit even with a margin of 40, so their routed wires are not the ones that the global router planned. A larger margin at global routing puts thousands of diodes into the window for a few of them, so the antenna rounds cannot be removed that way, and the margin stays at 10.

Setup repair at global routing on heavier wires (grt19)
-------------------------------------------------------

The loop loses 0.9 ns between global routing and the routed layout because the window's routed nets are 15% heavier than the estimate that repair sizes for (``route18.rst``). Trial grt19 ran the global-routing stage of grt17 (place13's placement, grt17's clock tree) at four threads with both of the stage's setup repairs sized on wires whose resistance and capacitance per um were scaled by 1.15 (``DINT_GRT_RC_SCALE``, branch ``grt19``, ``grt19/antenna.diff``); hold was repaired, and every figure below reported, on the platform's own values.

.. list-table:: The loop and the block at each step of global routing, ss, estimate of the global routes
   :header-rows: 1

   * - Step
     - grt17 / grt17a (head's stage)
     - grt19 (setup repair on 1.15 times the wires)
   * - after repair_design
     - -1.334
     - -1.334
   * - first setup repair, within its own estimate
     - -0.065
     - -0.728 (on the scaled wires)
   * - after the full route that follows it
     - -1.261, TNS -123.10
     - -1.096, TNS -51.40
   * - after the second repair and its full route
     - -0.803, TNS -49.03
     - -0.475, TNS -7.19
   * - after antenna repair and the full route
     - -0.290, TNS -3.86
     - -0.757, TNS -34.47
   * - after the final diodes
     - -0.280, TNS -3.37, hold +0.045, 0 antenna nets
     - -0.740, TNS -23.26, hold +0.03, 5 antenna nets
   * - stage's wall time
     - 2 h 11 min (grt17, 2 threads)
     - 2 h 6 min (4 threads, beside other runs)

The heavier wires made the setup repairs do more (972 cells upsized and 246 buffers in the first, against 569 and 146), and the block stood better than grt17 after each of them, by 0.17 and 0.33 ns. The full route after antenna repair then took 0.28 ns from the loop where in grt17 it had given 0.51 ns, so the stage ended 0.46 ns worse. The full routes between the repairs move the loop's slack by more than the repair's margin gains, in grt17 from -0.065 ns within the first repair to -1.261 ns after its route and from -0.803 to -0.290 ns over the antenna route, and the stage ended with five antenna nets left (grt17a: none). The trial was not taken and not routed in detail.
