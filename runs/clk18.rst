Run clk18: a root shared by the window's gated and ungated registers
====================================================================

In grt17 most of the launch-capture gap of the window's select-and-mark loop was the 5% derate on clock paths that the two registers do not share (``skew17.rst``). The eight couple gates hung off root_1, and the window's ungated registers (every ``pend_q`` and ``wait2_q``) off root_3 and root_4, so a gated-to-ungated pair shared only the core_clk port and an ungated pair at most a root.

On branch clk18 (not taken into the head, see Discussion), ``flow/clock_tree.tcl`` takes the registers under ``u_asm/u_win`` apart from the rest of the tree, by name. The eight gates keep their places on the trunk but take their clock from a root of their own. The 714 ungated registers of the window (the 536 ungated couple registers among them) get their own leaves, groups, regions and three branches, which hang off the same root through one window driver (``core_clk_window_0``) standing among the gates. A gated and an ungated register now part at the root's output, where the gates take their clock, and two ungated registers part at the window driver or below. The gated paths keep their depth, and on the ungated ones the window driver takes the place of the delay stage that grt17's balance had put below their root.

A first version put the window driver above the gates as well, so that every pair would share it. Built and balanced on its own (not through timing repair), that tree had the gated couple registers as its latest leaves at pass 0 (3.345 against 2.961 ns) and balanced to 3.125 to 3.324 ns, so the whole tree came out 0.35 ns later. It was dropped for the shared root.

The clock-tree stage and global routing of place13's placement were run with the change at three threads, in a copy of grt17's build folder. The global-routing stage then stopped at its final placement check, after the diode repair that commit 14273b0 added::

   [WARNING DPL-0011] Padding check failed (1).
    u_asm/u_win/place30671
   [ERROR DPL-0033] detailed placement checks failed.
   Error: global_route.tcl, 121 DPL-0033

No database was written. The stage was run again as clk18b with the same inputs and a copy of ``flow/antenna.tcl`` in which the check prints its failure without stopping (POST_GLOBAL_ROUTE_TCL given on the command line), so that the clock figures could be measured on a database. Clk18b repeated clk18 to the digit at every report of the stage and failed the same check on the same cell, so the figures below hold for both.

Tool lines
----------

Tree stage (``4_1_cts.log``)::

   dint clock: window root for 9 loads, 0.220 pF estimated
   dint clock: 13877 sinks, 2374 leaves, 851 groups, 73 gates, 181 regions, 40 branches, 6 roots
   dint clock: pass 0, leaf outputs from 2.219 to 2.961 ns
   dint clock: pass 12, leaf outputs from 2.707 to 2.955 ns
   [INFO RSZ-0032] Inserted 26 hold buffers.

Loop after the tree stage, on the stage's own estimate (placement, clock wires on met3 and met4), from ``dint_loop_split`` and ``report_checks`` run on ``4_cts.odb``::

   dint loop placement: slack -0.022 ns, from u_asm/u_win/g_couple[6].pend_q[0]$_DFF_PN0_/Q to u_asm/u_win/g_couple[0].wait2_q[5]$_DFF_PN0_/D
   dint loop placement: clock to output 0.866 ns, 26 cells 11.464 ns (14 of them buffers), wires 0.076 ns, launch clock 2.839 ns, capture clock 2.586 ns
   0.103   15.622   clock reconvergence pessimism

Global routing (``5_1_grt.log``)::

   dint loop after second repair_timing: slack -0.451 ns, from u_asm/u_win/g_couple[6].pend_q[0]$_DFF_PN0_/Q to u_asm/u_win/g_couple[5].wait2_q[3]$_DFF_PN0_/D
   dint loop after antenna repair: slack -0.902 ns, from u_asm/u_win/g_couple[1].onehot_q[1]$_DFF_P_/Q to u_asm/u_win/g_couple[2].wait2_q[0]$_DFF_PN0_/D
   dint loop after final antenna repair: slack -1.209 ns, from u_asm/u_win/g_couple[3].pend_q[0]$_DFF_PN0_/Q to u_asm/u_win/g_couple[5].wait2_q[5]$_DFF_PN0_/D
   dint loop after final antenna repair: clock to output 0.956 ns, 24 cells 12.303 ns (12 of them buffers), wires 0.315 ns, launch clock 2.970 ns, capture clock 2.617 ns

Result
------

Grt17's figures after the tree stage were measured here on its ``4_cts.odb`` in the same way. The block figures at global routing are from the stage logs, grt17a's from ``grt17a.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt17 (grt17a)
     - clk18
   * - Tree balance, leaf outputs at the stage's estimate (ns)
     - 2.592 to 2.975, 12 passes (the limit)
     - 2.707 to 2.955, 12 passes (the limit), five or six stages in and out at each pass from pass 5
   * - Hold buffers at the tree stage
     - 14
     - 26
   * - After the tree stage: loop worst slack, launch / capture clock (ns)
     - -0.013, 2.916 / 2.644
     - -0.022, 2.839 / 2.586
   * - After the tree stage: block WNS / TNS, hold (ns)
     - -0.01 / -0.02, +0.05
     - -0.02 / -0.02, +0.05
   * - After the tree stage: worst pair's last shared pin, late / early arrival (ns)
     - core_clk port, CRPR 0
     - ``core_clk_window_0/X``, 1.084 / 0.981, CRPR 0.103
   * - After the tree stage: worst paths to the 96 loop endpoints, mean CRPR (ns)
     - 0.079, none on 25 paths
     - 0.107, none on 0 paths
   * - After the tree stage: couple registers, late arrival (ns)
     - 2.751 to 2.947 (0.195)
     - 2.747 to 2.940 (0.193)
   * - Global routing: loop after the second timing repair (ns)
     - -0.803, TNS -49.03
     - -0.451, TNS -7.53
   * - Global routing: loop after antenna repair and the full route (ns)
     - -0.290, TNS -3.86
     - -0.902, TNS -19.28
   * - Global routing: block WNS / TNS after the final diodes (ns)
     - (-0.280 / -3.37)
     - -1.209 / -41.59
   * - Global routing: worst loop path's launch / capture clock (ns)
     - 2.914 / 2.702 (2.914 / 2.704)
     - 2.970 / 2.617
   * - Global routing: worst pair's last shared pin, late / early arrival (ns)
     - ``core_clk_root_4/X``, 0.687 / 0.622, CRPR 0.065
     - ``core_clk_window_0/X``, 1.127 / 1.020, CRPR 0.107
   * - Global routing: couple registers, late arrival (ns)
     - 2.825 to 3.060 (0.235)
     - 2.836 to 3.083 (0.247)
   * - Hold after the stage (ns)
     - +0.04 (+0.045)
     - +0.04
   * - Stage times at three threads (grt17 at two)
     - tree 22 min 55 s, global routing 2 h 11 min
     - tree 18 min 33 s, global routing 1 h 37 min to the failed check (clk18b 1 h 42 min)

The clock report (``scripts/clock_report.tcl``) was run on both trees after the tree stage with its own placement estimate, and on clk18b's ``5_1_grt.odb`` with its global-routing estimate written as SPEF, read at both corners as for grt17 (``skew17.rst``). Every item passes. The slews are the largest at ss on core_clk register clock pins and tree-cell inputs, read from the pin properties on the same global-routing estimate.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - grt17 ss / ff
     - clk18 ss / ff
   * - core_clk insertion (limit 3.5 ns at ss), tree stage
     - 3.228 / 1.309 ns
     - 3.218 / 1.308 ns
   * - core_clk skew (limit 0.6 ns), tree stage
     - 0.453 / 0.198 ns
     - 0.353 / 0.202 ns
   * - core_clk insertion, global routing
     - 3.094 / 1.255 ns
     - 3.224 / 1.287 ns
   * - core_clk skew, global routing
     - 0.446 / 0.185 ns
     - 0.479 / 0.232 ns
   * - Lane spread and capture insertion, lanes 0 and 1, global routing
     - 0.082, 0.061 and 1.256, 1.213 / 0.036, 0.026 and 0.508, 0.489 ns
     - the same to the digit
   * - Transmit clock-to-pin spread, tree stage
     - 0.348 / 0.133 ns
     - 0.355 / 0.244 ns
   * - Transmit clock-to-pin spread, global routing
     - 0.284 / 0.123 ns
     - 0.309 / 0.223 ns
   * - Slew at register clock pins at ss, global routing (tree limit 0.18 ns)
     - 0.205 ns, 508 pins above 0.18
     - 0.210 ns, 536 pins above 0.18
   * - Slew at tree cell inputs at ss, global routing (balance limit 0.48 ns)
     - 0.476 ns
     - 0.483 ns, 15 pins above 0.48

Discussion
----------

The change does what it was built for on the clock side. The worst pair now parts at the window driver, at 1.127 ns late, and gets 0.107 ns back against 0.065 ns at root_4 in grt17. Over the worst paths to the 96 loop endpoints at global routing the pessimism removed rose from 0.085 to 0.139 ns on average, and no path is left without it (8 in grt17). The couple registers spread as before (0.247 against 0.235 ns), and the tree's insertion and skew stay within their limits at both corners.

The block lost at global routing all the same. The loop's worst path is 1.209 ns short, and its data path is 13.574 ns from the launch clock against grt17's 12.431 ns (0.956 ns clock to output, 24 cells 12.303 ns and 0.315 ns of wires, against 0.944, 11.348 and 0.139 ns). Its clocks cost 0.246 ns after pessimism removal against grt17's 0.147 ns, since the launch register sits on the window's latest branch. After the second timing repair the run was 0.352 ns ahead of grt17, and it fell behind in the full route after antenna repair (-0.451 to -0.902 ns) and again with the final diodes (-0.902 to -1.209 ns, where grt17a gained 0.010 ns). One run cannot separate the tree from the variation of a full route, which has been about 0.4 ns on the loop. The clk18b repeat is no second sample, because the stage is deterministic for the same inputs. Grt17 remains the better database for detailed routing, and the change stays on branch clk18.

At pass 0 the window's ungated registers ended 0.078 ns before the tree's latest leaf, less than the shortest delay stage, so the balance put no stage in front of the window driver, where it would have been shared. A slower window driver, or a balance that prefers a stage above the parting point to stages below it, could carry the shared path further down at no cost in insertion. Neither was tried.

The final placement check failed on ``u_asm/u_win/place30671`` in both runs, after the diodes that the stage places on its final routes (commit 14273b0). Grt17a, where that repair was tried, did not meet it. As the stage stands, any run that lands a diode inside a cell's padding ends without a database.

Not run or not checked
----------------------

- The tree stage and global routing ran once each with the change (clk18b repeated clk18 and adds no sample). No run was made with the tree of grt17 on the same inputs after commit 14273b0.
- No detailed route, no extracted parasitics and no sign-off. The clock report used placement and global-routing estimates.
- Hold beyond the stage's own figure.
- The shared driver above the gates was built and balanced in a separate run of the tree script alone, without timing repair or global routing.
- The slew at register clock pins is above the tree's 0.18 ns in both trees at global routing (grt17 508 pins, clk18 536). At the tree stage both had a largest slew of 0.182 ns. The tree-cell inputs above 0.48 ns are the ten groups of ``core_clk_region_40`` under the gate of ``u_wft/g_entry[29]``, outside the window, whose load went from 0.305 to 0.316 pF with the same groups, and five more at global routing.
- Transmit's clock-to-pin spread at ff changed from 0.123 to 0.223 ns at global routing, probably because ``flow/transmit.tcl`` picked its delay cells on another tree, which was not confirmed. It is within its 1.0 ns limit.
- The comments of ``flow/clock_tree.tcl`` on branch clk18 were reworded after the runs. The code is as run.
