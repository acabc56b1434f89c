Run dr3: the window marks from the grant
========================================

At global routing of run place12 the window's select-and-mark loop (DR2) had -0.61 ns at ss before antenna repair, short of the +1.0 ns margin that the loop must keep at that stage for closure, and the routed block of run route12 misses the same loop by 3.08 ns (``g_couple[3].onehot_q[15]`` to ``g_couple[4].wait2_q[5]``). The granted row of each macro fans out to the word compare of every slot in the window, so a form without that fanout was tried. The loop must stay within one cycle. The change below was made after the RTL freeze for this reason, and was not taken into the head (see Decision).

Where the loop's time goes
--------------------------

``dint_asm_win`` was synthesized alone at WIN_DEPTH 8 (the block's) with the flow's steps, as for run dr2: the speed script of ABC at 13,333 ps, the platform's excluded cells, no adder map, and timing at ss with an ideal clock, 0.40 ns of uncertainty and no wires. For the loop alone ``ent_valid`` was held low, so that no couple enters and the entry path, which also ends on ``pend_q``, stays out of the figure. The loop from ``pend_q`` back to ``pend_q`` had 14 cells after the flop and arrived at 8.57 ns:

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Cells
     - Arrival at its end (ns)
   * - clock to Q, slot and couple request, couple select
     - 6 and the flop
     - 4.78
   * - fanout of the granted row to every slot
     - 2
     - 5.49
   * - pick of the slot's macro and word compare
     - 5
     - 8.09
   * - next state
     - 1
     - 8.57

Change
------

A slot is now marked by the slot that wins its macro, through a same-word bit kept for every pair of slots. The bit of two slots in different couples is stored once for the pair of couples (``g_pair[c].g_with[d].same_q``, 36 bits) and written whenever either couple enters, from a compare of each entering slot against every stored slot (macro and row). The bits inside a couple come from a compare of the entering slots against each other and are held with the couple's other entry registers. A slot waits for its word when it is pending and some other slot with the same word wins its macro, and only a lower slot can win for a slot of its own couple. The granted row, the pick by macro and the 9-bit compare leave the loop, while the read address and the entry compares still use the granted row.

Two ways of holding the bits were synthesized. In the chosen one each pair of couples holds its bits once, on flops with an enable. In the other, each couple holds its own relation to every other stored slot on its gated clock, and a bit counts only while the other couple is ahead of it.

.. list-table::
   :header-rows: 1

   * - WIN_DEPTH 8, alone, ss, no wires
     - Before
     - Bits per pair of couples (chosen)
     - Bits per couple, gated
   * - Cells in the module
     - 21,226
     - 27,165
     - 27,761
   * - Flops
     - 1,890
     - 3,018
     - 4,026
   * - Loop ``pend_q`` to ``pend_q``: cells after the flop, arrival, slack
     - 14, 8.57 ns, +4.07 ns
     - 15, 7.92 ns, +4.83 ns
     - 15, 7.96 ns, +4.82 ns
   * - Worst path of the module
     - ``pend_q`` to ``pend_q``, +4.07 ns
     - ``head`` to the enable of ``g_pair[0].g_with[7].same_q``, +1.85 ns
     - ``older`` to ``wait2_q``, +4.27 ns

The chosen way has 596 cells and 1,008 flops fewer, and its bits equal a compare of the stored words in every state, which the proof below needs. The other way needs the window's order (head, tail and valid couples) to hold before a bit can be trusted, and it was not proved. The loop gains 0.65 ns in logic. Its couple select ends at 4.15 ns instead of 4.78 ns, because it no longer builds the granted row, while the mark over the 47 other slots takes 3.64 ns with its fanout, against 3.31 ns for the fanout, pick and compare before. How much the wires of the loop shrink was not measured, since the block was not placed with the change.

The new worst path of the module is the entry enable of the pair bits. Every couple's ``enter_here``, which follows the retire of the head couple, drives the enables of 252 flops, and this synthesis drives them through a ``nor2_1`` of 2.74 ns. The flow buffers such nets at placement, but the path must be watched in the next placement.

Proof
-----

The Yosys equivalence of the old and new module (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``, as for run dr2) did not finish at WIN_DEPTH 8 or 4, so the change is not proved at the block's depth. It passed at WIN_DEPTH 2, where the whole run took four and a half minutes, and a broken copy failed there. As for run dr2, the gated entry registers were written as enabled registers in both copies and the clock gate was left out. Three further changes were made to the copies:

- ``ent_onehot`` is decoded from ``ent_macro`` in both copies, as the generator sends it, because the old module marks by the one-hot macro and the new one by the macro number, which differ for inputs the generator never sends.
- The old copy carries every pair bit and every bit inside a couple as a wire computed from its stored words, under the names of the new registers, so that the induction can assume them.
- A wire that says that ``onehot_q`` is the decoded ``macro_q`` in every couple is constant in the old copy and computed in the new one, for the same reason.

.. list-table::
   :header-rows: 1

   * - Copies
     - WIN_DEPTH
     - Outcome
   * - second change only
     - 8
     - 6,971 of 7,019 points proved, 48 unproven, all ``hit``, because ``ent_onehot`` and ``ent_macro``, and so ``onehot_q`` and ``macro_q``, can disagree
   * - all three changes
     - 8
     - 6,971 of 7,075 proved by ``equiv_simple``, then ``equiv_induct`` stopped by its time-out of 30 minutes
   * - ``onehot_q`` also decoded from ``macro_q`` instead of the third change
     - 8
     - ``equiv_simple`` still on the ``data`` points after 40 minutes, stopped
   * - all three changes
     - 4
     - 3,612 of 3,664 proved by ``equiv_simple``, then ``equiv_induct`` stopped by its time-out of 29 minutes
   * - all three changes
     - 2
     - all 2,185 points proved
   * - all three changes, pair bits of the later couple taken untransposed
     - 8
     - 6,131 of 7,075 proved by ``equiv_simple``, then ``equiv_induct`` stopped by its time-out of 45 minutes
   * - all three changes, pair bits of the later couple taken untransposed
     - 2
     - failed, 30 of 2,185 points unproven, all of them bits of ``g_pair[0].g_with[1].same_q``

Block checks
------------

Every check below ran on the RTL with the change (``dr3/dint_asm_win.diff``). ``signoff run signoff/dint.toml --only lock,design,bench,coverage,mutants -j 2`` passed lock, design (14 of 14), bench (18 of 18), coverage and mutants (2 of 2). The bench figures are unchanged: throughput 800, peak 1000, latency 12 cycles, and 625 couples per 1000 cycles in the window's worst legal entry (``window`` test, rate 0, N 814, R 33, C 148).

.. list-table::
   :header-rows: 1

   * - Figure
     - At freeze
     - dr3
   * - Lines covered
     - 99.8%
     - 99.8%
   * - Branches covered
     - 99.4%
     - 99.4%
   * - Mutants caught, all
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control
     - 18 of 20
     - 17 of 20

The control draw falls one short of the freeze. The new survivor (94) holds ``g_couple[4]``'s entry at 0 in the write of the pair bits of couples 1 and 4, so those bits keep their old value when couple 4 enters after couple 1. The fault was written into a copy of the RTL and run on the unit bench of the assembler, which checks every couple and stops on the window's assertion against a word read again while its read is in flight. It passed the codeword, b2b, mix and sweep tests with seed 1, all 1,584 entries of the columns test and the seven window cases. Other seeds reach it: the sweep test with seeds 2, 3, 8 and 9 and the mix test with seed 7 gave wrong couples, the sweep test with seed 6 stopped on the assertion, and so did the single entry of rate 1, N 578, R 10 and C 289 (the burst that failed in the sweep with seed 2). The same entries pass on the new module. The fault can only show when couple 4 enters behind couple 1 while a slot of couple 1 still waits, and none of the top-level testbench's runs turns that into a wrong couple. The survivor stands as a miss until the testbench gains such a case.

The unit bench of the assembler (``tests/unit/dint_asm_tb.sv``) was built with Verilator and a behavioural model of the clock gate cell, since no script or make target of the repository runs it. At WIN_DEPTH 8 it ran the codeword, b2b, mix and sweep tests with seed 1 and the b2b, mix and sweep tests with seeds 2 to 9, and at WIN_DEPTH 16 the four tests with seed 1. All 32 runs passed on both modules, with identical logs.

The block was synthesized with the change and the flow of the repository's head (``make synth``, one thread): 65,181 cells against 59,249 in run syn11, whose RTL and synthesis settings are those of the head, so the change adds 5,932 cells. Of these, 1,128 are flops, all of which scan replacement will turn into scan flops, and 1,008 of them are enabled flops on the ungated core clock. The window has 27,012 cells in the block. The placed block had 66,315 cells in run place11, so at least about 72,250 can be expected with the change. That is under the ceiling of 76,000 placed cells, but twice the 3,000 cells aimed at. Most of the added cells are the compares at entry (six entering slots against 48 stored slots, 12 bits each), which both ways tried here need.

Not run: placement, the clock tree and routing of the block with the change, so no placed or routed slack is known, the proof at WIN_DEPTH 16, and a proof of the gated alternative.

Placed in the block (run place14)
---------------------------------

The change was placed once, with the flow of commit f1f1079 (scan port buffers, read-data registers at the macros, four threads), from a synthesis of its own and the same floorplan settings as run place13, which has the RTL of the head. The loop's worst path at the slow corner with ideal clocks and placement parasitics (``flow/loop_split.tcl``, ``scripts/loop_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Placed, ss, ideal clocks
     - place13 (head RTL)
     - place14 (this change)
   * - Loop slack (ns)
     - -1.422
     - -0.912
   * - Cells on the path, buffers among them
     - 26, 14
     - 24, 12
   * - Cell delay, wire delay (ns)
     - 12.357, 0.201
     - 12.212, 0.165
   * - Instances after detailed placement, with taps and tie cells
     - 127,857
     - 137,721

Decision
--------

The change is not taken into the RTL of the head. It gains 0.51 ns on the placed loop and 0.65 ns alone, which is far short of the 1.6 ns that the loop lacks at global routing (-0.61 ns in place12 against the +1.0 ns asked for), and it costs 5,932 cells, a new control mutant that the testbench does not catch, and a proof that did not finish at WIN_DEPTH 8. Its change to ``rtl/dint_asm_win.sv`` is kept as ``dr3/dint_asm_win.diff`` (against commit 3d26822). The loop's delay is mostly the placed cells' own (12.2 of 13.4 ns on the placed path, half of them buffers that repair puts on the window's long nets), so the next step is physical: the loop's cells kept together, and the clock skew inside it (see ``place13.rst``).
