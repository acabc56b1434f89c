Trial grt17a: diodes on grt17's final global routes
====================================================

Grt17's global-routing stage (``skew17.rst``) ends with a full route after the diodes and a jumper-only antenna repair, which left 775 antenna violations for the detailed router. Route16 showed what that costs: after its first detailed route, 662 violations got 1,728 diodes, 156 cells moved, and the next route started from 45,848 violations and took about 84 min, and the round after it did not finish (``route16.rst``).

The trial loaded grt17's ``5_1_grt.odb`` with its guides and ran the global router's antenna repair with diodes allowed on those final routes, at margin 10 as the stage uses, with the repair's own incremental route of the changed nets, at four threads. The script is ``grt17a/ant_test.tcl`` (run through ORFS ``make run`` with main at 8a501a5).

Tool lines
----------

::

   dint setup loaded
   wns max -0.290
   tns max -3.86
   worst slack min 0.045
   dint slew 270 cap 1
   dint antennas before: 647
   [INFO GRT-0012] Found 775 antenna violations.
   [INFO GRT-0302] Inserted 17 jumpers for 14 nets.
   [INFO GRT-0012] Found 761 antenna violations.
   [INFO GRT-0015] Inserted 2152 diodes.
   [INFO GRT-0012] Found 90 antenna violations.
   [INFO GRT-0302] Inserted 91 jumpers for 57 nets.
   [INFO GRT-0015] Inserted 112 diodes.
   [INFO GRT-0015] Inserted 71 diodes.
   [INFO GRT-0015] Inserted 39 diodes.
   [INFO GRT-0015] Inserted 5 diodes.
   dint repair_antennas took 247 s
   dint antennas after: 0
   dint setup after diodes
   wns max -0.280
   tns max -3.37
   worst slack min 0.045
   dint slew 321 cap 1
   dint loop after diodes: slack -0.280 ns, from u_asm/u_win/g_couple[6].pend_q[1]$_DFF_PN0_/Q to u_asm/u_win/g_couple[0].pend_q[1]$_DFF_PN0_/D
   dint loop after diodes: clock to output 0.944 ns, 29 cells 11.341 ns (17 of them buffers), wires 0.139 ns, launch clock 2.914 ns, capture clock 2.704 ns

``dint antennas before`` counts nets (``check_antennas``), the router's GRT-0012 counts pins. ``check_placement`` after the repair reported nothing.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - grt17
     - grt17a
   * - Antenna violations on the global routes
     - 775 (647 nets)
     - 0
   * - Diodes added
     - n/a
     - 2,379
   * - Setup at ss, WNS / TNS (ns)
     - -0.290 / -3.86
     - -0.280 / -3.37
   * - Hold at ff (ns)
     - +0.045
     - +0.045
   * - Pins over the slew limit / outputs over the capacitance limit (ss, estimate)
     - 270 / 1
     - 321 / 1
   * - Time
     - n/a
     - 247 s

Setup did not lose from the incremental route. Its displacement figures were not printed, and the routes of the changed nets were not compared with their lengths before; grt13e's loss came from an incremental route after legalizing the whole design around 5,982 diodes. The repair is now the last step of the global-routing stage (``flow/antenna.tcl``). The 51 extra slew misses come from the diodes' load and are left, with the others, to the ECO stage on extracted parasitics.

Grt17a's database is the start of run route18.
