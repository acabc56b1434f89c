Run cts1: the designed core_clk tree in the flow
================================================

The flow's clock tree stage ran on place4 with ``flow/clock_tree.tcl`` in its PRE hook and the stock builder limited to rxclk0, rxclk1 and pclk, then read the constraints again with the tree built and repaired timing (70 buffers for setup, 332 hold buffers). The stage took 9:44 on 8 threads. Figures are at ss with placement parasitics, from ``scripts/clock_report.tcl`` (``cts1/clocks_ss.txt``) and ``report_checks``; the ff corner and extracted parasitics were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - cts0 (stock tree)
     - cts1
   * - core_clk insertion (ns)
     - 3.5
     - 6.64
     - 3.34
   * - core_clk skew (ns)
     - 0.6
     - 2.62
     - 0.70
   * - Lane 0 and lane 1 capture spread (ns)
     - 1.5
     - not measured
     - 0.055 and 0.080
   * - Lane 0 and lane 1 clock insertion (ns)
     - 2.0
     - not measured
     - 1.13 and 1.10
   * - Transmit clock-to-pin spread (ns)
     - 1.0
     - not measured
     - 1.21
   * - WNS at ss (ns)
     - 0
     - -0.04
     - 0.00
   * - Worst hold at ss (ns)
     - 0
     - +0.24
     - +0.21

The script's lines::

   core_clk insertion                    3.340    3.500  PASS  u_store1/rd_data[7]$_DFF_P_/CLK (13867 flops, 18 macro pins)
   core_clk skew                         0.704    0.600  FAIL  late: u_store1/rd_data[7]$_DFF_P_/CLK 3.340, u_asm/u_win/g_couple[4].burst_q[0]$_DFF_P_/CLK 2.636
   transmit clock-to-pin spread          1.205    1.000  FAIL  late: tx_tag[2] 4.586, txclk 3.382

Setup closed after the tree: the window loop's -0.60 ns at placement was repaired with the real clock arrivals. Two limits are missed. The latest core_clk sink is a store read register (``u_store1/rd_data[7]``) and the earliest a window flop. The transmit spread is 0.2 ns over, between ``tx_tag[2]`` and ``txclk``. Neither cause has been traced to its tree branch yet. The lane trees meet both of their limits with margin.

Next: trace the late store branch and the ``tx_tag[2]`` path through the tree, balance them, and then route.

A later version of ``flow/clock_tree.tcl`` (five stages on every path, the whole transmit fence on one leaf, the channel exit level with the loads) was built on a copy of place4 outside the flow, at ss with placement parasitics: core_clk insertion 3.13 ns and skew 0.38 ns, transmit clock-to-pin spread 1.70 ns, and WNS -0.94 ns before any timing repair. The flow's clock tree stage has not run with this version, and the figures in the table above are from the earlier one at commit f180219.
