Runs eco10: the ECO stage on route10's routed database
======================================================

The ECO stage (``flow/eco.tcl``) had stopped on route10 in its detailed route with DRT-1010, and its setup query had reported +2.495 ns where sign-off measured -3.385 ns (``route10.rst``). These rounds ran it again on the same routed database (``5_3_fillcell.odb`` of ``build/flowq``), with ten or eleven threads.

Cause of DRT-1010
-----------------

OpenRCX reorders the wires of the database it extracts. A DEF written before and after ``extract_parasitics`` in one session gives the same net (``lane0_rst_n``) as 71 lines of wire before and 21 after, with the segments in another order and other layers at their starts. The detailed router then read 206 such nets as non-orthogonal:

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(36.11, 899.47) end=(83.95, 899.13), layer met2 on net u_lane0/net27707

The stage now reads the sign-off's own SPEF of each corner (``signoff run --only parasitics``, ``make eco``) and extracts nothing itself. Its worst slack comes from ``sta::worst_slack_cmd`` over both corners. On route10 it then gave exactly the sign-off's figures:

    dint eco before: worst setup -3.385 ns, worst hold -0.324 ns, 3036 slew and 23 capacitance misses
    dint eco: 2 ports without a buffer: {scan_in[5]} {scan_out[2]}

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - a
     - sign-off SPEF, setup repaired at any depth up to 5 ns
     - the script file was edited while the session read it, ``[ERROR STA-0341] incomplete command at end of file`` after the hold repair, no result
   * - b
     - buffers for ports that sit on logic
     - ``[ERROR STA-2201]``, the Liberty query returned one cell for each corner
   * - c
     - the query takes the first cell
     - ``[ERROR GRT-0029] Pin u_asm/u_win/place25247/X does not have geometries below the max routing layer``, the resizer had chosen a probe cell because the session set no dont-use list
   * - d
     - ``set_dont_use $::env(DONT_USE_CELLS)``, diodes aside when a port's loads are judged
     - repairs and detailed route clean (below), then ``[ERROR DRT-0352] Input route guides are congested`` after antenna repair, no database written
   * - e
     - ``repair_antennas -allow_congestion``, and the routed database written before antenna repair (``5_4_eco_routed.odb``)
     - detailed route repeated round d's counts (45,618 after iteration 0, 517 after 9); still running when this record was written

Round d in figures (the resizer's own estimates for changed nets, not extracted):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 346 slew and 10 capacitance violations found, 222 cells resized, 65 buffers in 352 nets, setup then -2.514 ns
   * - repair_timing -setup
     - -2.514 to -0.478 ns, TNS -319.2 to -43.4 ns, 1,891 cells sized up, 112 cloned, 3 buffers, 568 pin swaps, 82 endpoints left
   * - repair_timing -hold
     - 64 hold buffers, worst hold +0.051 ns estimated
   * - ports
     - one buf_4 each for ``scan_in[5]`` and ``scan_out[2]``
   * - legalization
     - only new and resized cells moved, at most 29.7 um
   * - nets routed again
     - 4,390, after an incremental global route of about 30 minutes that ended congested (GRT-0115)
   * - detailed route
     - 45,618 violations after iteration 0, 4,882 after 3, 86 after 12, 40 after 15, none after about 30 iterations (33 minutes)
   * - antenna check
     - 4 violations, 27 diodes, then DRT-0352

Not checked
-----------

No round has reached the finishing stages, so no ECO result has been extracted or signed off. The setup figure of -0.478 ns is the resizer's estimate with placement-style parasitics on the changed nets, and the routed value will differ. Round e ran with the flow of commit 4fdf419 and had not ended when this record was written.
