Run route9: detailed routing of place9 again, and the logic checks on its netlist
==================================================================================

Detailed routing of place9 started again from ``5_1_grt.odb`` (commit b91b90f settings, 14 threads, ``build/flowy``). The router repeats itself exactly at a fixed thread count: iterations 0 to 8 gave the same counts as the first attempt (``place9.rst``), and iteration 9 went on from there.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 6
     - 7
     - 8
     - 9
   * - Violations
     - 90,035
     - 16,230
     - 4,212
     - 3,289
     - 2,379
     - 2,029

Iteration 9 took 20:26 of wall time for 1:16:23 of CPU time, so only about four of the 14 threads were busy. The router works in tiles, and the remaining markers lie in a few tiles of the window, which one worker each must clear. At a fall of 15% an iteration and 20 minutes each, zero was several hours away, and the run was stopped after iteration 9. No routed database exists.

Where the markers are
---------------------

The markers of ``5_route_drc.rpt-5.rpt``, counted in 100 um squares, are densest at x = 2,600, y = 1,300 um (447), x = 2,300, y = 1,100 (403), x = 2,400, y = 1,200 (375) and x = 1,300, y = 1,100 (277). Counted by 50 um tile on the database after global routing, the standard cells there fill only 36 to 46% of the area, no more than elsewhere in the channel, but they carry 0.12 to 0.24 signal pins per um2, where most of the core has under 0.10. The window's cells (``u_asm/u_win``, mostly the capture multiplexers of its slots and the select logic) make up nearly all of these tiles, with the antenna diodes of global routing. Met1 there goes to pin access first, and the detailed router runs out of it.

A met1 adjustment of its own for pin-dense tiles
------------------------------------------------

Run grt9r routed the same database after the clock tree stage globally again (``build/flowr``, eight threads) with an extra met1 adjustment of 0.70 on every 50 um tile of at least 0.14 signal pins per um2 (244 tiles), so that global routing would move wiring out of met1 there. Met2 could not take it: the congestion reports after 5, 10, 15 and 20 extra iterations held 4,421, 3,268, 2,577 and 3,224 congested routing cells, nearly all vertical (met2) and on window nets, where the same database had routed with no overflow. The run was stopped after 21 of its 30 extra iterations and the setting was dropped. The window's tiles need their met1 as well as their met2, so the remedy lies in fewer pins and wires per tile: a lower placement density (``place7.rst``) or less wiring in the window itself.

Logic checks on the netlist after global routing
------------------------------------------------

To find faults ahead of the whole run, the logic checks ran on the netlist of ``5_1_grt.odb`` (``signoff run --only size,equiv,rtl,structure,crossings,gatesim`` with a copy of the configuration that names that database, kept in the build folder, one core). The netlist differs from the final one only by the detailed router's antenna diodes and fill.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - size
     - passed, 58,913 synthesized cells
     - 32 s
   * - structure
     - failed, one unread input (``apb_penable``)
     - 54 s
   * - crossings
     - passed, 11 of 11
     - 351 s
   * - equiv
     - passed, 6 of 6
     - 370 s
   * - gatesim
     - passed, 24 of 24
     - 1,686 s
   * - rtl
     - failed, 3,168 of 14,181 registers
     - 3,284 s

The APB slave starts an access on ``apb_psel`` in the setup phase and raises ``apb_pready`` in the access phase at the earliest, so it never reads ``apb_penable``. The interface document now says so and ``signoff/dint.toml`` lists the port under ``[[allow]]`` with that reason. Structure then passed on the same netlist (7 of 7).

The rtl check reported 1,589 registers whose next state differs from the RTL, 1,579 unmatched and 32 undecided, with 103 registers of the RTL and 95 of the netlist left without a partner. Its list (``points.txt``) and the synthesis log show where the unpaired registers went:

.. list-table::
   :header-rows: 1

   * - Registers of the RTL
     - In the netlist
     - Cause
   * - ``drop_entry``, ``drop_valid``, ``ev_timeout``, ``ev_truncated``, ``lk_ok``, ``commit_ok`` (21)
     - ``u_pack*.drop_entry`` and the like, ``u_wft.lk_ok``, ``u_wft.copy_go``
     - the flattened RTL names these registers after the top-level nets they drive
   * - ``u_pack*.state`` (three bits)
     - five one-hot bits and two unnamed flops
     - Yosys recoded the packers' state machine (``fsm``)
   * - ``u_pack*.tag``
     - ``lk_entry``
     - two equal registers merged
   * - ``u_wft.double_step[0]``, ``u_lane*.read_binary[4]``
     - merged with other bits
     - equal registers merged

The registers that read an unpaired register then count as differing or unmatched. No function difference was found. The packers' netlist modules were proved equal to their RTL outside the command, with a miter of RTL and netlist module from equal start states (ABC ``dprove``: "Networks are equivalent" for ``u_pack0`` and ``u_pack1``); a netlist with one wrong connection failed the same miter in frame 3. The other units (``u_pgm``, ``u_asm``, ``u_wft``) were not proved this way. Keeping the state machine's encoding in synthesis (``setattr -set fsm_encoding {"none"}`` in the canonicalization hook, ``SYNTH_CANONICALIZE_TCL``) kept ``state`` with its three named bits in a one-unit synthesis; it has not run on the block, and it leaves the merged registers and the top-level names as they are. The rtl check stays open (``signoff/pending``).

Not run
-------

Fill, GDS, the ECO stage and the whole sign-off run, since no routed database exists. The own scripts (scan shift, four-state, clock reports) did not run again.
