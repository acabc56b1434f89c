Runs cts2 and cts3: the five-stage tree in the flow, and global routing of cts3
===============================================================================

Run cts2 was the flow's clock tree stage on place4 with the five-stage core_clk tree of commit 6ad3fd4 and a repair_design after the tree. Run cts3 added the first version of ``flow/transmit.tcl``, whose hold budget used the slow corner. Commit bb04dd3 holds the corrected version and the new clock net names, which cts3 did not have. Global routing then ran on cts3 with the layer adjustments of ``flow/global_route.tcl``. Clock figures are from ``scripts/clock_report.tcl`` with placement parasitics (``cts3/clocks_ss.txt``, ``cts3/clocks_ff.txt``).

Phantom transmit misses
-----------------------

The repair after the tree in cts2 stopped with the transmit outputs failing::

   [INFO RSZ-0094] Found 253 endpoints with setup violations.
       final |       0 |     233 |       45 |      2 |     8 |    +0.0% |   -1.389 |      -71.0 |      -54.1 |     42 | tx_tag[2]
   [WARNING RSZ-0062] Unable to repair all setup violations.

With one corner loaded, as sign-off times it, the same path met by 0.58 ns. With both corners loaded, the capture side of the generated ``txclk`` took the fast corner's delays against the slow data (the leaf output at 7.64 ns in place of 9.05 ns), so 233 cells were upsized in vain. The flow now times ``tx_*`` from the falling ``core_clk`` edge, with the slow corner's txclk latency in the setup budget and the fast corner's in the hold budget. Sign-off keeps the generated clock.

Transmit spread
---------------

At ss the flops' clock-to-output (1.06 ns for ``sdfrbp_2``) against the txclk inverter (0.11 ns) put the rising txclk 1.1 to 1.4 ns ahead of the data. ``flow/transmit.tcl`` sizes the txclk port driver and, where one stage is short, a delay cell ahead of it, by the spread at the slow corner. On a copy of cts2 it chose ``clkdlybuf4s25_1`` and ``clkdlybuf4s50_2`` (spread 0.22 ns). In cts3 the first version of the hold budget used the slow latency, and the hold repair that followed put ``dlygate4sd3_1`` cells on the data outputs (``hold30526`` adds 1.42 ns to ``tx_data[34]``). The data then arrived up to 5.99 ns after the edge and the spread at ss was 1.32 ns. The fast corner's latency is now in the hold budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - cts1
     - cts2
     - cts3 ss
     - cts3 ff
   * - core_clk insertion (ns)
     - 3.5 at ss
     - 3.34
     - 3.13
     - 3.13
     - 1.29
   * - core_clk skew (ns)
     - 0.6
     - 0.70
     - 0.38
     - 0.38
     - 0.23
   * - Lane 0 and lane 1 spread (ns)
     - 1.5
     - 0.055, 0.080
     - 0.055, 0.080
     - 0.055, 0.080
     - 0.022, 0.036
   * - Lane 0 and lane 1 insertion (ns)
     - 2.0
     - 1.13, 1.10
     - 1.13, 1.10
     - 1.13, 1.10
     - 0.45, 0.44
   * - Transmit clock-to-pin spread (ns)
     - 1.0
     - 1.21
     - 1.14
     - 1.32
     - 0.35

After the repair of cts3 the flow reported a setup WNS of +0.002 ns and no hold miss, with 47 hold buffers.

Global routing of cts3
----------------------

Global routing with met1 0.45, met2 0.35, met3 0.10 and met4 0.10 ran its 30 extra iterations in 70 minutes and failed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            754819        300403           39.80%             8 /  2 / 3079
   met2            826138        337904           40.90%             1 / 10 / 4134
   met3            880755        288629           32.77%             8 /  3 / 5880
   met4            561007        147771           26.34%             2 /  5 / 4057
   Total          3022719       1074707           35.55%            19 / 20 / 17150

A second global route of the same database outside the flow, with met1 at 0.25 and met2 at 0.20, still ended with 3,219 overflows (1,151 on met3, 1,942 on met4) at 26% use. Its congestion report names window nets (``u_asm/u_win``) in nearly every region. The placement at a density of 0.60 packs the window's 22,000 cells into the middle of the core, while half of the core stays empty (layout picture of place4). The placement density is now 0.45 (``flow/place.mk``), which spreads the window over more gcells.

Not run: routing of cts2 or cts3, extracted parasitics, the tt corner.
