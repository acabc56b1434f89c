DINT test plan
==============

The block is verified by one self-checking testbench, ``tb/dint_tb.sv``, which drives only the ports of ``dint`` and checks every couple at the transmit pins against the reference model (``model/dint_model_pkg.sv``). It models the lanes, the waveform table, the registers, the credit link and the decoder, so each run can read back every register and counter and compare it with the model. A run passes when it ends with ``BENCH PASS``.

``signoff`` runs the bench once for each entry of ``bench.plusargs`` in ``design.json`` and accepts at most twelve runs, all of which are in use. New checks are therefore added as phases of an existing run, and the run names stay as they are.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it drives and checks
   * - ``workload``
     - Isolated bursts of all eight rates held to the latency budget, then sustained traffic on both lanes. Prints the throughput, peak and latency figures that the specification's limits hold (at least 600, 1000, at most 14).
   * - ``window``
     - The lowest entries of the window model sweep (``tests/cases/window_cases.txt``), each burst held to 600 couples per 1000 cycles.
   * - ``short``
     - Back-to-back short bursts on both lanes, bursts whose last beats meet, isolated bursts held to the latency budget, the next burst swept across the end of a codeword, and the spans of two isolated codewords (see Codeword timing).
   * - ``commit``
     - Entries rewritten during traffic, a commit swept across a tag beat for the same entry in lane and in third-of-core cycles, commits of an entry in flight.
   * - ``release``
     - Early tag beats and idle-limit drops meeting the retire of a burst held on credit.
   * - ``core_reset``
     - ``rst_n`` alone, see Resets.
   * - ``apb_reset``
     - ``presetn`` alone and both resets together, see Resets, then scan shift followed by both resets.
   * - ``credit``
     - Credit held through reset, credit changes while the link is down, saturation, and the link taken down in mid-burst.
   * - ``clock_stop``
     - A lane clock stopped two cycles after a last beat, and a lane clock stopped through ``rst_n``.
   * - ``malformed``
     - Early tag beats, extra beats, invalid tags, idle-limit gaps just below and above several limits, ``CTRL.ENABLE`` cleared during a burst, and the interrupt bits. Then, each from its own ``rst_n`` and on lane 0, lane 1 and both, beats on consecutive ``rxclkN`` edges: runs of 12 to 60 tag beats, and 24 and 48 repeats of a tag beat with one or two LLRs, ahead of complete bursts, with the run's tag beats refused (entry 20) or truncating (entries 1 and 0 in turn). Each ends with every counter read back and a commit of entries 0 and 1, which fails if a dropped burst is still counted in flight. ``+test=lane_flood`` runs this phase alone.
   * - ``storage``
     - The store filled with credit withheld until a burst overflows, then two long bursts completing together followed by short bursts. Then a burst of exactly one page (rate 1/2, N = 80, L = 320) on lane 0 retires while lane 1 holds pages 0 and 1 in an open burst, after a burst of two pages on lane 0 has left page 1 in the second place of lane 0's page list. ``STATUS`` must then count 62 free pages, and the open burst must come out intact once its last LLRs arrive.
   * - ``registers``
     - Reset values, access types, every ``apb_pslverr`` case, each commit rule broken once, and the counter and interrupt clears.

Resets
------

The resets and their minimum low times are stated in the DINT interface, section Resets: ``rst_n`` at least 200 ns and ``presetn`` at least 4 ``pclk`` cycles. The bench applies ``rst_n`` for 201 ns and ``presetn`` for 4 ``pclk`` cycles and 1 ns wherever a test is at the minimum length. The transfers between clocks are the APB request and acknowledge (``pclk`` and ``core_clk``), the lane FIFO (``rxclkN`` and ``core_clk``) and the core ready flag (``core_clk`` to ``pclk`` and to each ``rxclkN``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Item
     - Run
     - Phase and check
   * - ``rst_n`` alone in mid-traffic
     - ``core_reset``
     - Three rounds of traffic on both lanes with couples held by the decoder, one of them with beats sent during the reset. Every register, counter, the credit count and ``STATUS.IDLE`` are read back, and credit returned before ``CREDIT.START`` must be ignored.
   * - ``presetn`` alone in mid-traffic
     - ``apb_reset``
     - Background bursts on both lanes throughout the ``presetn`` sweeps. Core registers, the table and the traffic must be untouched.
   * - Access in the first cycle after ``rst_n``
     - ``core_reset``
     - An APB write or read set up in the first ``pclk`` cycle after each mid-traffic reset, and a read after each of 13 releases swept over a ``pclk`` period, which must be refused exactly until the ready flag has crossed. A tag beat and an LLR in the first two ``rxclkN`` cycles after each of 24 releases, which must be discarded without a count.
   * - Access in the first cycle after ``presetn``
     - ``apb_reset``
     - A read in the first ``pclk`` cycle after each of 14 ``presetn`` pulses, which must complete normally.
   * - Access in the first cycle after both resets
     - ``apb_reset``
     - A ``STATUS`` read in the first ``pclk`` cycle after each of 32 pulses of both resets, which must complete, normally or with ``apb_pslverr``.
   * - ``rst_n`` alone, minimum length, in each cycle of a transfer
     - ``core_reset``
     - The APB crossing: ``rst_n`` at each of 40 core cycles of an access. The lane crossing: ``rst_n`` at 24 points, three quarters of a core cycle apart, from the drive of a burst's last beat until its first couples are sent. The ready flag: 13 releases.
   * - ``presetn`` alone, minimum length, in each cycle of a transfer
     - ``apb_reset``
     - At each of 14 ``pclk`` cycles of a ``TIMEOUT`` write and each of 11 ``pclk`` cycles of a ``COMMIT``. The register or entry must hold its old or its new value, never a mix.
   * - Both resets together, minimum length, in each cycle of a transfer
     - ``apb_reset``
     - Both asserted at 32 points of an access, three quarters of a core cycle apart. Every register must read its reset value afterwards.
   * - ``rst_n`` alone, minimum length, from a random state
     - ``core_reset``, ``apb_reset``
     - ``core_reset`` starts with ``presetn`` and then ``rst_n``, each alone at its minimum length, from the power-up state. ``apb_reset`` has three rounds with random ``TIMEOUT``, ``IRQ_ENABLE``, staging words and a random entry committed, random traffic with credit held or not, and ``rst_n`` at a random time.
   * - ``presetn`` alone, minimum length, from a random state
     - ``core_reset``, ``apb_reset``
     - The power-up of ``core_reset``, and three random rounds of ``apb_reset`` as above, after which every register, the entry and the traffic must be unchanged.
   * - Both resets together, minimum length, from a random state
     - ``apb_reset``
     - The power-up of ``apb_reset``, and three random rounds as above.

The power-up state is whatever the simulator gives the flops and memories. The ``bench`` check of ``signoff`` starts the RTL from one fixed state, and the ``gatesim`` check repeats every run on the netlists from three random starts and from all ones, so the power-up items are only random there.

Codeword timing
---------------

The specification gives no cycle-exact rule for a codeword after the first couple, so two phases of ``short`` hold the timing of the RTL at freeze.

* Next burst. A short burst on lane 1 completes at 16 points, one core cycle apart, around the end of a codeword from lane 0, for four pairs of entries. Its first couple must leave right after the codeword ahead, or within one cycle over its own latency budget (9 cycles plus one for each further read of couple 0 on one macro). The extra cycle is what the RTL takes when the reads of couple 0 meet the last grants of the codeword ahead.
* Spans. An isolated codeword of rate 2/5 with N = 31 (R = 5, C = 31) must take 32 cycles from its first couple to its last, and one of rate 1/3 with N = 61 (R = 6, C = 61) 63 cycles. These are the RTL's figures at freeze, so a change of either means that the window now serves its slots in other cycles, and the spans are to be measured again only where that change is intended.

Mutants
-------

``signoff`` draws 30 mutants over all modules and 20 in control logic. The table lists the six that survived the bench at RTL freeze, with the test that now catches each or the reason why no port can show it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Outcome
   * - 4
     - ``dint_asm_win``: bit 7 of ``macro & read_en`` stuck at 0 in ``same_word``, as used for ``entry_grant``
     - Caught by ``short`` (Spans). An entering slot on macro 7 whose word is granted in its entry cycle misses that grant and asks for the word again, so the two codewords take 33 and 64 cycles.
   * - 5
     - ``dint_wft``: bit 2 of ``copy_entry`` inverted on the hold path of ``if (commit_req)``
     - Equivalent. The mutated path is taken only while the checker is idle and no commit arrives. ``copy_entry`` is read by ``entry_busy``, which counts only at the checker's last step while it is busy, and by the entry clock gates and the staged look-up, which act only in the ``copy_go`` cycle. That cycle is the first idle one, before the inverted bit has been loaded, and a commit in it loads ``copy_entry`` from ``commit_entry`` through the other input of the mux.
   * - 13
     - ``dint_csr_counter``: clock gate enable of lane 1's ``CNT_OVERFLOW`` stuck at 1
     - Equivalent. With the clock always on, the counter loads ``(clear ? 0 : value) + event_in``, which is its own value in every cycle without an event or a clear. Only the power differs.
   * - 14
     - ``dint_sync``: lane 0's ``u_read_sync.stage2`` without reset
     - Equivalent. The flop is still loaded from ``stage1`` on every ``rxclk0`` edge, and ``stage1`` is held at zero until the lane's reset synchronizer releases, which takes two ``rxclk0`` edges after ``rst_n`` rises. A beat can only be pushed once the core ready flag has crossed through two more edges, by which time the read pointer copy is zero, as in the design.
   * - 91
     - ``dint_asm_load``: ``!direct`` inverted in ``nx_valid``
     - Caught by ``short`` (Next burst). With the generators busy, a burst taken from the completion port is offered a cycle late, so a burst completing 12 or 13 cycles before the end of the codeword ahead leaves one cycle after it instead of right after it, two cycles over its budget.
   * - 96
     - ``dint_csr``: the capture condition of ``access_strb`` inverted
     - Equivalent. The APB side changes ``csr_strb`` only at the ``pclk`` edge at which ``csr_req`` rises, and the core sees the request through a two-flop synchronizer. In the cycle before the capture, ``csr_strb`` therefore already holds the new value, which the mutant has loaded, and it stays so while the request is high. ``access_strb`` is read only in the decode cycle (``write_ok``, ``access_error``).

The packer of commit 11927fa changed the control draw. Of its mutants, 102 (``dint_pack``: ``resolve`` inverted in the choice of ``tag_now``) drops a truncated burst under the wrong entry and is caught by ``malformed``, whose commit after the truncating runs is refused. Survivor 103 (``dint_pack``: ``spare_last`` inverted in ``spare_keep``) is equivalent. The spare word register fills only while lane 1's head word waits for lane 0's write to the same macro, which lasts at most two cycles, and the only word that can follow within them is the burst's last. A cancel acts on the open burst, and by the time another burst is open and can be cancelled, the spare has been written. The other survivors are 5, 13, 14 and the ``access_strb`` mutant above, now numbered 95.

A fault outside the draw is caught by the last phase of ``storage``: in ``dint_asm_load``, the carry of ``length_less`` set, so that the page count of a burst is L/320 rounded down plus one, in place of L/320 rounded up. The two differ only when L is a whole number of pages. The page scan then marks the stale page number in the next place of the page map, which the specification leaves undefined, and that page returns to the free map with the burst's own. In the phase, ``STATUS`` reads 63 free pages in place of 62, and the open burst, whose page 1 is freed and then taken again for its third page, comes out with couples that differ from the model (the run fails at its couple 0).

``tests/faults/run.sh`` (in CI) keeps this fault and any other listed in ``tests/faults/faults.txt`` in the test: it builds the top-level bench on the RTL and on a copy with the fault, with behavioural models of the clock gate, the inverter cell and the macros, and passes only when the fault's run passes on the RTL and fails on the fault. Its bad input, ``tests/cases/faults_not_caught.txt``, holds a fault that changes nothing (the operands of the sum swapped), which the script reports as not caught, and a line whose text does not match the file, which it reports as not matching; with that list the script fails (run once, exit 1).

Formal proof of the ingest path
-------------------------------

``tests/formal/run.sh`` proves two properties of the two packers and the page manager, wired as in ``dint``, with SymbiYosys (k-induction, yices). Every input of that harness is free, beats in any cycle, table answers, CSR fields and the assembler's returns included, and ``rst_n`` is only held low in the first cycle. The script runs in CI.

.. list-table::
   :header-rows: 1

   * - Property
     - Result
   * - ``wait_limit``: lane 1's word is never refused three cycles in a row
     - proved, k = 4
   * - ``queue0``, ``queue1``: no word meets a full word queue in either packer
     - proved, k = 0 and k = 6

The bound is two because a lane 0 write follows its word by one cycle, the only word that can follow a full word in the next cycle is the burst's one-LLR last word, and a new burst opens two cycles after its tag beat, so lane 0 never writes three cycles running. Covers show that both bounds are reached: lane 1 waits two cycles and both word registers of packer 1 are full at step 203, where lane 0 writes words 39 and 40 of a burst with L = 201 into macro 6. A page manager that also refuses lane 1 in the cycle after every lane 0 write fails ``wait_limit`` at step 9, and the script fails unless it does. The properties bound the wait and do not check that the arbiter refuses lane 1 only on a shared macro. A page manager that refuses lane 1 whenever lane 0 writes passes both, because lane 0's writes are bounded on their own.

Not covered
-----------

* Both resets together in each cycle of the lane crossing. ``presetn`` does not reach the lane or core domains, so ``rst_n`` alone is swept there.
* A ``credit_rtn`` edge in each cycle around the release of ``rst_n``. The link is down after ``rst_n`` and ignores ``credit_rtn`` until ``CREDIT.START``, and the ``credit`` run holds the level high through reset only.
* A random power-up state in the RTL runs, which the ``gatesim`` check gives on the netlists (see Resets).
