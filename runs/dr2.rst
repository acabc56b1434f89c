Run dr2: the window's couple select as one AND-OR level
=======================================================

Every setup miss of run place9 at global routing lies in the window's select-and-mark loop (DR2), from a slot's ``pend_q`` through the couple select, the granted row, the word compare and back to ``pend_q`` (``place9.rst``, 268 endpoints, -0.94 ns). The loop must stay within one cycle, so its logic had to become shorter.

Where the loop's time goes
--------------------------

``dint_asm_win`` was synthesized alone with the flow's steps (the speed script of ABC at 13,333 ps, the platform's excluded cells, no adder map) at WIN_DEPTH 16 and timed at ss with an ideal clock, 0.40 ns of uncertainty and no wires. The loop from ``pend_q`` back to ``pend_q`` had 21 cells and arrived at 10.08 ns:

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Cells
     - Arrival at its end (ns)
   * - clock to Q, slot request and couple request
     - 3 and the flop
     - 2.61
   * - couple select: two lowest-bit prefixes and the choice between them
     - 6
     - 6.28
   * - fanout of the granted row to every slot's compare
     - 5
     - 8.03
   * - word compare
     - 5
     - 9.75
   * - next state
     - 2
     - 10.08

Change
------

The couple that goes first is the oldest one with a request, counted from the head. Which couple is ahead of which depends only on the ``older`` register, so a 16 x 16 (8 x 8 in the block) ``ahead`` matrix is decoded from it while the requests are still forming, and a couple is granted when no couple ahead of it requests. The granted row is then an OR of each unblocked couple's row, which is zero for a couple without a request. The slot select inside a couple, the compare and the mark are unchanged, the loop stays in one cycle, and no register was added.

The new module was proved equal to the old one by Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, ``equiv_status -assert``): 10,406 of 10,406 points at WIN_DEPTH 16 and 5,611 of 5,611 at 8. The gated entry registers were written as enabled registers in both designs for the proof, so the clock gate cell itself was not part of it. A copy that ignored the head failed with 72 unproven points, all on ``grant_row``. The unit bench of the assembler passed its codeword, b2b, mix and sweep tests on both modules with identical logs.

.. list-table::
   :header-rows: 1

   * - WIN_DEPTH 16, alone, ss, no wires
     - Before
     - After
   * - Cells in the module
     - 39,869
     - 39,781
   * - Loop ``pend_q`` to ``pend_q``: cells, arrival, slack
     - 21, 10.08 ns, +2.53 ns
     - 18, 8.66 ns, +3.94 ns
   * - Worst path of the module
     - ``pend_q`` to ``wait0_q``, +2.38 ns
     - ``pend_q`` to ``pend_q``, +3.94 ns

On the block (``signoff run --only lock,design,bench,coverage,mutants``), all 18 bench items passed, with coverage of 99.8% of lines and 99.4% of branches and 26 of 30 and 18 of 20 mutants caught, as at the freeze.

In the block
------------

The block was synthesized and placed again with the change and otherwise the settings of commit b91b90f (``build/flowz``, four threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - place9
     - dr2
   * - Synthesized cells
     - 58,913
     - 59,186
   * - Placed cells
     - 64,967
     - 65,570
   * - Setup WNS / TNS at placement, ideal clocks (ns)
     - -1.17 / -98.25
     - -1.12 / -24.36
   * - Flow setup WNS / TNS after the clock tree stage (ns)
     - 0.000 / -17.0 before its last pass
     - -0.087 / -17.6
   * - Global routing
     - no overflow
     - stopped with 7 overflows (GRT-0116)

At a placement density of 0.40 the worst path is still in the loop at placement (``g_couple[4].pend_q[2]`` to ``g_couple[5].pend_q[0]``, 25 cells, two of them an ``or4_1`` of 1.75 ns and an ``or4_4`` of 1.24 ns before repair), but the total miss fell to a quarter. Global routing of this placement overflowed where place9's had not, which shows how little room the window has at that density (``route9.rst``), and it gave no timing with routing parasitics. The next placement lowers the density (run place10).
