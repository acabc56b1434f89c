Runs cts5 and grt5: the clock tree meets its limits, global routing still overflows
=================================================================================

The clock tree stage and global routing ran on place5 at commit ffd3637. The tree has 13,886 sinks on 929 leaves, 269 group drivers, 73 clock gates, 40 region drivers, 30 branches and 3 roots. After it, repair_design buffered 60 nets (mostly the moved gates' enables), and repair_timing ended at a flow WNS of +0.003 ns with 13 buffers, 16 resized cells and 12 hold buffers. ``flow/transmit.tcl`` kept ``clkdlybuf4s50_1`` as the delay cell and ``clkdlybuf4s50_2`` as the txclk driver.

Clock figures
-------------

From ``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement parasitics (``cts5/clocks_ss.txt``, ``cts5/clocks_ff.txt``). Every figure is within its limit at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - cts3 ss
     - cts5 ss
     - cts5 ff
   * - core_clk insertion (ns)
     - 3.5 at ss
     - 3.13
     - 3.11
     - 1.26
   * - core_clk skew (ns)
     - 0.6
     - 0.38
     - 0.34
     - 0.18
   * - Lane 0 and lane 1 spread (ns)
     - 1.5
     - 0.055, 0.080
     - 0.050, 0.048
     - 0.021, 0.022
   * - Lane 0 and lane 1 insertion (ns)
     - 2.0
     - 1.13, 1.10
     - 1.33, 1.52
     - 0.53, 0.61
   * - Transmit clock-to-pin spread (ns)
     - 1.0
     - 1.32
     - 0.50
     - 0.19

At ss the rising txclk reaches its pin 4.67 ns after the falling core_clk edge, and the data 4.49 to 4.99 ns after the rising edge, so the spread is now set by the data outputs alone.

Global routing
--------------

Global routing failed again after its 30 extra iterations, with 1,580 overflows (``grt5/congestion.txt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            754287        274049           36.33%             1 /  1 / 65
   met2            826138        317458           38.43%             1 /  2 / 157
   met3            880755        305204           34.65%             5 /  1 / 961
   met4            561007        137360           24.48%             1 /  4 / 397
   Total          3022187       1034071           34.22%             8 /  8 / 1580

The density of 0.45 took the overflow from 17,150 to 1,580. The picture ``grt5/congestion.png`` (``flow/congestion_image.py`` on the report of the last iteration) shows where the rest is. Most of it lies in one patch of about 350 x 250 um in the upper middle of the window, where 4,318 window cells stand, and a row of it runs along the top edges of the four south macros, where their pins are. A global route of the same database outside the flow with met3 and met4 at an adjustment of 0 in place of 0.10 still ended with 1,434 overflows, so the layer settings are not the cause.

A placement at a density of 0.40 was started after this run. Two changes aimed at the two places have not been run: more padding on the cells of the window's dense patch, and a soft placement blockage along the pin edges of the south macros, as at the channel mouths.

Not run: detailed routing, extracted parasitics, timing at tt.
