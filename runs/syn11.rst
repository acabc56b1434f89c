Run syn11: state registers keep their written encoding
======================================================

The rtl check failed on the netlists of place9 and place10 because synthesis recoded the packers' state machine (``route9.rst``). The synthesis of run syn11 sets ``fsm_encoding "none"`` on every register output before the ``fsm`` pass (``flow/synth_names.tcl``, read through ``SYNTH_CANONICALIZE_TCL``). The RTL is that of commit 1cb7914.

Cause
-----

Yosys turned ``u_pack0.state`` and ``u_pack1.state`` (three bits) into five one-hot flops and two unnamed ones, and ``u_asm.u_load.state`` from two bits into three. The check pairs registers by their next-state functions, so every register that reads an unpaired state register was reported as differing too. The merged registers (``tag`` with ``lk_entry``, ``copy_go`` with ``commit_ok``, the top bits of the lanes' binary and Gray pointers) and the registers named after top-level nets pair once the state registers do, so they need no setting.

Results
-------

Both netlists were checked with ``signoff run --only rtl`` on the synthesized netlist (``1_2_yosys.v`` and ``1_synth.odb``), with the project's configuration otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - place10 synthesis
     - syn11
   * - rtl verdict
     - FAIL, 5 of 6 items, 1,322 s
     - PASS, 7 of 7 items, 417 s
   * - registers not proved
     - 3,184 of 14,181 differ or are unmatched
     - none differ, 21 of 43,402 compare points rest on random cycles
   * - registers without a partner (RTL, netlist)
     - 103, 95
     - 0, 0
   * - synthesized cells (``synth_cells``)
     - 59,186
     - 59,249
   * - flip-flops
     - 14,263
     - 14,254

The check's own lines::

    FAIL  rtl          5 of 6 items passed, 1322 s
            fail registers: 3184 of 14181 registers' next states differ from the RTL: u_asm.busy[0], ...
    PASS  rtl          7 of 7 items passed, 417 s
            note: not a full proof: 21 of 43402 compare points rest on 20000 random cycles (u_pgm.free_pages[3], u_pgm.free_pages[4], u_pgm.free_pages[5] and 18 more)

The 21 points (``u_pgm.free_pages[3:6]``, ``u_asm.u_gen.step_pair[13]`` and the ``erase_q`` bits of the eight couples) rest on 64 random runs of 20,000 cycles, which found no difference.

A trial that also put ``keep`` on every flip-flop stopped the merges and left 4 points to random runs, but cost 744 cells, most of them from a different mapping of ``u_wft``. It was dropped.

Not run
-------

The check has not run on a placed or routed netlist from this synthesis. Scan and the flow's repairs come after synthesis, and the check compares them in the functional mode only.
