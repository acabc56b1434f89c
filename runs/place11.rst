Run place11: kept state encodings, trunk-gate tree and full routes after each repair
====================================================================================

Run place11 takes the RTL of commit 1cb7914 through the flow of commit 9589da3: synthesis with every register's written encoding (``syn11.rst``), placement at density 0.32, the core_clk tree with the wide gates on the trunk (``cts11.rst``), the txclk delay cell connected to the supplies, and global routing with the repair order of ``grt10.rst``. Placement and the clock tree ran at eight threads, global routing at eight.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place10
     - place11
   * - synthesized cells
     - 59,186
     - 59,249
   * - placed cells, utilization
     - 66,566, 46.6%
     - 66,315, 46.6%
   * - check-floorplan, signoff --early
     - 0 misses, pass
     - 0 misses, pass
   * - core_clk tree (sinks, leaves, gates)
     - stock leaves
     - 13,877 sinks, 1,288 leaves, 73 gates, 136 hold buffers after the tree
   * - setup WNS / TNS after repair_design and a full route
     - n/a
     - -1.88 / -345.95 ns
   * - setup WNS / TNS after repair_timing and a full route
     - -0.447 (flow's repair, incremental)
     - -0.92 / -84.73 ns
   * - antenna repair at global routing
     - about 14,900 diodes
     - 11,448 diodes, 1,651 jumpers, 30 violations left for the detailed router
   * - setup WNS / TNS at the end of global routing
     - -2.20 / -354.8 ns
     - -1.80 / -207.48 ns
   * - hold WNS at the end of global routing
     - n/a
     - -0.11 ns
   * - global routing overflow
     - 0
     - 0 after each of the three full routes
   * - stage time
     - n/a
     - 1 h 06 min

The stage's lines::

    dint setup after repair_timing
    wns max -0.92
    tns max -84.73
    [INFO GRT-0012] Found 2825 antenna violations.
    [INFO GRT-0302] Inserted 1518 jumpers for 1234 nets.
    [INFO GRT-0015] Inserted 7507 diodes.
    dint setup after antenna repair
    wns max -1.80
    tns max -207.48
    worst slack min -0.11

The antenna repair still costs about 0.9 ns. Its diodes are legalized beside the window's cells and move them, and the nets of every moved cell are routed again.

Not finished
------------

Detailed routing started at eleven threads next to the ECO round of run route10 and was stopped after its second iteration (83,730, 41,871 and 38,346 violations after iterations 0 to 2, against 83,254, 40,651 and 38,449 in place10) to give that round the machine. The global-routing database (``5_1_grt.odb``) stands in the build folder. No clock report, detailed route or sign-off exists for this run.
