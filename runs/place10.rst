Run place10: the new couple select at a placement density of 0.32
==================================================================

The RTL of commit 1cb7914 (the window's couple select of ``dr2.rst``) with the flow of commit 09b12b2, which lowers the placement density from 0.40 to 0.32. Synthesis and floorplan are those of run dr2; placement, the clock tree stage and global routing ran at eight threads (``build/flowq``).

.. image:: place10/layout.png

Why the density
---------------

Detailed routing of place9 stalled on met1 in the window (``route9.rst``), and global routing of dr2, the same placement settings with the new select, overflowed where place9's had not. Both point at the window's pin density, not at its cell area. The lower density spreads the window over the channel, as the picture shows, and thins its pin-dense tiles:

.. list-table::
   :header-rows: 1

   * - 50 um tiles with at least
     - place9 (0.40)
     - place10 (0.32)
   * - 0.14 signal pins per um2
     - 233
     - 102
   * - 0.16 signal pins per um2
     - 123
     - 28
   * - 0.18 signal pins per um2
     - 60
     - 4

Placement
---------

- 66,566 placed cells, 956,251 um2 of standard cells, 46.6% utilization.
- Setup WNS -1.29 ns, TNS -93.82 ns at ss with ideal clocks (``flow/report.tcl``), the worst path in the select-and-mark loop ending at ``u_asm/u_win/g_couple[6].pend_q[0]``. Run dr2 at 0.40 had -1.12 and -24.36 ns, so the wider spread costs the loop about 0.2 ns before repair.
- Hold +0.40 ns.

Clock tree stage
----------------

The flow's repair after the tree ended at setup WNS +0.001 ns (TNS -17.0 ns before its last pass), hold +0.050 ns, with placement parasitics.

The clock report (``scripts/clock_report.tcl`` on ``4_cts.odb``, placement parasitics, ``place10/clocks_ss.txt`` and ``place10/clocks_ff.txt``) fails two limits at ss:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
     - place9 at ss
   * - core_clk insertion
     - **3.650**
     - 1.466
     - 3.5 at ss
     - 3.204
   * - core_clk skew
     - **0.874**
     - 0.381
     - 0.6
     - 0.444
   * - lane 0 / lane 1 data-minus-clock spread
     - 0.065 / 0.046
     - 0.028 / 0.018
     - 1.5
     - 0.067 / 0.032
   * - lane 0 / lane 1 clock insertion
     - 1.370 / 1.332
     - 0.548 / 0.532
     - 2.0
     - 1.323 / 1.290
   * - transmit clock-to-pin spread
     - 0.422
     - 0.147
     - 1.0
     - 0.538

Both misses come from one macro clock pin, ``u_store3/g_2kbyte.u_macro/clk1`` at 3.650 ns, while the flops reach at most 3.2 ns and ``u_store0``'s ``clk1`` arrives at 2.780 ns. The leaf that drives it (``core_clk_leaf_189``) has only two sinks, so the delay lies above it in the designed tree, whose macro branches were laid out for the denser placement. The tree is the next thing to mend.

Global routing
--------------

No overflow on any layer (met1 38.4%, met2 36.0%, met3 35.4%, met4 16.3% used). The congestion reports after 5, 10 and 15 extra iterations held 319, 23 and 2 congested routing cells, where dr2's held 1,479, 560 and 142 and ended at 7 overflows.

With global-routing parasitics the flow's repair left setup WNS -0.447 ns and TNS -32.1 ns on 280 endpoints, where place9's left -0.760 ns and -92.4 ns; the worst endpoint was a scan-enable path into ``u_lane1/write_binary[3]``, which the sign-off modes hold by case analysis. Hold was met with 41 more buffers.

Antenna repair (``flow/antenna.tcl``) found 3,120 violations and put in 14,873 diodes and about 1,500 jumpers over five rounds, 2,823 of the diodes on clock nets. The legalizations logged in the stage moved cells by 891, 1,441 and 307 um in total, so they do not explain what followed. At the end of the stage the flow's report gives setup WNS -2.20 ns and TNS -354.8 ns (``5_global_route.rpt``), the worst path from ``g_couple[3].onehot_q[31]`` to ``g_couple[1].wait2_q[4]``.

The same database timed in a session of its own at ss gives -0.04 ns with placement parasitics and -2.31 ns (TNS -361.9 ns) with global-routing parasitics, so the loss lies in the routes that global routing chose. On the worst path a ``nand2_2`` drives 0.27 pF into six loads whose bounding box is 325 um round, about four times the wire that such a box needs, and the launching flop's gated group clock (``clknet_group_418``, from couple 3's clock gate) spans 936 um, which puts its leaf at 3.84 ns. At the lower density each couple's entry registers and the select logic spread over more of the channel, and their nets go round the window's busy tiles. Place9 lost 0.9 ns the same way at a density of 0.40. Not yet tried: grouping each couple's registers near its clock gate, and giving global routing the critical nets first (``-critical_nets_percentage``).

Detailed routing
----------------

Started from ``5_1_grt.odb`` on 14 threads at 10:36 and still running at the stop, which ends it, so no routed database was written. Violations after each iteration (DRT-0199), with place9's at the same iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - place10
     - 83,254
     - 40,651
     - 38,449
     - 9,023
     - 3,211
     - 1,862
     - 1,229
     - 959
     - 742
     - 631
   * - place9
     - 90,035
     - 52,605
     - 49,791
     - 16,230
     - 8,160
     - 5,864
     - 4,212
     - 3,289
     - 2,379
     - 2,029

Iterations 0 to 3 took 8 to 12 minutes each and the later ones 2 to 8. After iteration 9 place10 has less than a third of place9's violations, but the fall has slowed to a fifth an iteration. The report after iteration 5 (``5_route_drc.rpt-5.rpt``) has 1,664 of its 1,862 markers on met1 (983 shorts and 866 spacing in all), and the densest 100 um squares are again in the window, at x = 2,300 to 2,700 um and y = 1,100 to 1,200 um. The window's pin density is still the limit, now in fewer tiles.
