Run eco12: the ECO stage on route12
===================================

The ECO stage (``flow/eco.tcl``) ran on route12's routed database (``5_3_fillcell.odb``) with route12's sign-off SPEF at ss and ff, five threads, in a copy of route12's build. It now stops with a failure when its changes pass a bound stated in the script (250 changed cells, 1,000 rerouted nets, fill cells aside), leaves setup misses deeper than 0.5 ns to the earlier stages, prints the count of changed cells and nets and the longest rerouted net before and after, and fails when a rerouted net comes out longer than 1.5 times its length before (or its pins' bounding box, for a new net) plus 25 um.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - the stage as committed at f1f1079, hold margin 0.05 ns
     - 218 changed cells, 471 nets; ``[ERROR DRT-1231] Pin u_asm/u_win/st_rd_addr\[25\]$_DFFE_PN0P_/RESET_B does not have access point`` in the first detailed-routing iteration, on a net the ECO had not touched
   * - 2
     - new and resized cells keep a free site on each side
     - the same DRT-1231 on the same pin
   * - 3
     - on DRT-1231 the pin's net loses its wire and the route runs again (the pin is read from the log)
     - routed past the pin; then 50 violations (met1 to met3 spacing and shorts) from the 6th to the 8th iteration, the 8th taking over 17 minutes; stopped
   * - 4
     - hold margin 0.02 ns
     - 109 changed cells, 256 nets; DRT-1231 once more and routed again; 0 violations after 8 iterations, 60 min in all; then stopped in the length check on ``wr_data\[38\]``, whose name ``report_wire_length`` skips when given (fixed: every net is reported and the wanted ones kept)
   * - 4, finished
     - ``runs/eco12/resume_routed.tcl`` on round 4's routed database: rerouted nets found by comparing every net's routed length with route12's
     - 614 nets rerouted, 7 detours; the stage fails (below)
   * - 5
     - the incremental global route with ``-infinite_cap`` in place of ``-allow_congestion``, so that the guides take the shortest way and the detailed router clears the window's tiles
     - the same 109 cells and 256 nets and the same DRT-1231 retry; 18,838 violations after iteration 0 (round 4: 4,637), 9,843 after the 1st and 8,866 after the 2nd; stopped for time in the 3rd, about an hour in

Round 4 in figures
------------------

The stage's own timing, from the sign-off SPEF, matched route12's sign-off exactly:

    dint eco before: worst setup -3.082 ns, worst hold -0.010 ns, 1216 slew and 18 capacitance misses
    dint eco: 2 ports without a buffer: {scan_in[5]} {scan_out[2]}
    dint eco: setup miss -3.082 ns is deeper than the ECO limit of 0.50 ns and is left alone

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ports
     - one ``buf_4`` each for ``scan_in[5]`` and ``scan_out[2]``
   * - repair_design
     - 127 slew and 6 capacitance violations found, 87 cells resized, 13 buffers in 132 nets
   * - repair_timing -hold, margin 0.02 ns
     - 7 endpoints, 7 hold buffers (with 0.05 ns in round 1: 114 endpoints, 116 buffers)
   * - legalization
     - 109 cells moved, largest move 25.7 um
   * - changed cells, nets routed again
     - 109 of the bound 250, 256 of the bound 1,000
   * - detailed route
     - 4,637 violations after iteration 0, 18 after the 5th and 6th, 0 after the 7th (a stubborn-tiles iteration of about 25 minutes)
   * - rerouted nets (the router also took up neighbours)
     - 614
   * - longest rerouted net, before and after
     - ``u_asm/u_win/net30476``, 3,653.6 um and 3,915.7 um
   * - detours
     - 7, all in the window: ``net24691`` 1,176.9 to 2,919.4 um, ``net24391`` 326.3 to 961.1 um, ``net24302`` 358.3 to 861.5 um, ``net30477`` 549.4 to 988.8 um, ``net29823`` 416.2 to 769.7 um, and the new nets ``net37224`` (636.5 to 1,536.1 um) and ``net37235`` (58.8 to 283.9 um)

All seven detours are nets whose wires the stage removed, so their routes came from the incremental global route, which ran with ``-allow_congestion`` in tiles that route12's own wires fill. Round f on route10 (``eco10.rst``) showed the same effect with 4,390 nets; with 256 it is smaller, and the check now catches it. The stage needs guides for its few nets that do not go round the window before it can close anything on route12. Round 5 gave the incremental route infinite capacity, and the shortest guides then left the detailed router four times the violations of round 4 in the window's full tiles, falling slowly; it was stopped for time before any detour check, so whether it would have converged without detours is not known.

Seen in the log: the padding of the moving cells was not applied to cells named with escaped brackets (``[WARNING STA-0349] instance 'u_asm/u_win/g_couple\\[3\\].onehot_q\\[15\\]$_DFF_P_' not found``), because ``get_cells`` given the names as one list found one of seven such names in a test on place13d's database and each alone found all seven; the stage now looks each name up alone. The resizer estimated the new nets with wire-load models (``EST-0027``), since the SPEF holds only the old ones; that is not mended.

What the rejected result would have given
-----------------------------------------

To see what the detours cost, the rejected database (``5_4_eco_rejected.odb``, written by the finishing script before it fails) went through the flow's finishing steps and ``signoff run --only parasitics,slack,electrical,structure,antenna,routing``, in a folder of its own. It is not a result of the stage and nothing from it is taken.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route12
     - eco12, rejected
   * - Setup at ss, func (WNS, endpoints, TNS)
     - -3.082 ns, 208, -408.8 ns
     - -2.361 ns, 209, -302.6 ns
   * - Hold, worst of all modes and corners
     - -0.010 ns at ff, 2 endpoints
     - +0.021 ns, met everywhere
   * - Pins over the slew limit at ss / tt / ff
     - 1,216 / 193 / 37
     - 455 / 58 / 8
   * - Outputs over their capacitance limit at ss
     - 18
     - 8, worst ``u_pgm/wire37235/X`` at 158.5 fF, a new buffer whose net is one of the seven detours
   * - ``dout1`` of u_store7 and u_store5 at ff
     - 33.0 and 29.7 fF
     - 33.0 and 30.5 fF (the stage does not move registers)
   * - Scan ports without a buffer
     - 2
     - 0
   * - Routing check, antenna check
     - pass, pass
     - pass (6 of 6), fail (2 nets, since the finishing script ran no antenna repair)

The stage's repairs are worth keeping, but the detours put new slew and capacitance misses on the nets that went round, so the check stands.
