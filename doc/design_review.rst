DINT design review
==================

The plan of the block was reviewed against its requirements before design work, by working concrete cases through it in ordinary operation, at its limits, through errors, resets and mode changes, and across its budgets. Every fault below was shown by a failing case and is fixed in the plan and in the specification. DR13 to DR15 were found by a second reading of the plan. DR14 changes the organization of ``u_desc`` and was reviewed in the same way.

The last column names the bench run, assertion, model or flow run that covers each finding, with its result. Bench results are from ``signoff run --only bench`` at commit of the latency fix (all twelve runs pass). Items still marked open have not been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - With the macro skewed by adding the digits of the group number, rate 1/2 with N = 840, R = 48 and C = 70 (and rate 1/3 with N = 420, R = 72 and C = 35) puts the reads of a couple on one or two macros. The window then gives 0.44 to 0.48 couples per cycle at ``WIN_DEPTH`` 16.
     - serious
     - Hashed striping. Word w goes to macro (w mod 8) XOR h(w/8), where h(g) is bits 9 to 7 of g × 40503.
     - reference model sweep of all 165,529 legal entries: worst 0.683 at ``WIN_DEPTH`` 16 and 0.618 at 8 (``runs/model.rst``); ``window`` at depth 8 with the five lowest entries and the DR1 entries: passed, lowest 625 couples per 1000 cycles
   * - DR2
     - If the select of each macro is split over two cycles, a slot granted in one cycle wins again in the next, so a contended macro wastes every second read.
     - serious
     - Select and mark stay in one cycle. Slot requests are computed at entry, and any further pipelining goes after the grant.
     - assertion in ``dint_asm`` that no word is granted twice while a grant for it is in flight: never fired in the twelve bench runs, and fired on a copy with the mark removed; timing of the loop at ss after placement: +0.18 ns in place3, -0.60 ns in place4 with the window padded for routing; routed timing open
   * - DR3
     - A burst taken on the fast path has its page map overwritten by later bursts before its last couple retires. Its pages are then freed from the wrong map, which frees live pages and leaks its own.
     - serious
     - Three page maps (retiring, entering, next), with pages returned from the retiring map. Every burst writes its descriptor slot.
     - ``short``, back-to-back bursts with N below ``WIN_DEPTH`` on both lanes, free pages back at 64 and every couple checked: passed
   * - DR4
     - Under the rule R × C = L, no order of single-word writes keeps a 4-word entry legal. A burst whose tag arrives between two writes sees a mixed entry and reads past its pages.
     - serious
     - Four staging words and a commit that checks, derives and copies the entry in one core cycle, arbitrated against the tag look-ups with the look-up first.
     - ``commit``, entries rewritten during traffic on others, and a commit in each cycle around a tag beat for the same entry: passed
   * - DR5
     - With the free list kept as a FIFO, a truncated burst, a dropped burst and a retire in one cycle return 58 pages over 58 cycles, while a lane reuses its open list after 9 cycles, so a page is lost for good.
     - serious
     - The free list is a 64-bit map, and a whole burst's pages return in one cycle.
     - ``release``, an early tag beat on one lane, a drop on the other and a retire in one cycle, then all 64 pages free: passed
   * - DR6
     - With ``rst_n`` low and ``core_clk`` stopped, the APB side takes a write and waits for an acknowledge that never comes, and a lane fills its FIFO against a read pointer held in reset.
     - serious
     - A core ready flag is synchronized into ``pclk`` and both lane clocks. Until it is seen, APB accesses end at once with ``apb_pslverr`` and lane beats are discarded. The handshake is four-phase, and the specification gives each reset's minimum length.
     - ``core_reset`` and ``apb_reset``, each reset alone in mid-traffic at its minimum length with an access in the first cycle after release, and both together from a random start: passed
   * - DR7
     - ``credit_rtn`` held high through reset gives a false edge after release, which adds 8 couples of credit. A reset of the decoder alone returns a false credit.
     - serious
     - The edge detector takes the synchronized level as its reference when the core leaves reset and when ``CREDIT`` is written with ``START``. The credit count itself is handled by DR13.
     - ``credit``, ``credit_rtn`` high through reset and credit withheld, with no couple sent without credit, and ``core_reset``: passed
   * - DR8
     - The latency table counted the store read as one cycle, but the data is registered beside the macro two cycles after the read address register is loaded.
     - minor
     - The table is corrected to 9 of the 14 cycles allowed.
     - ``latency_cycles`` figure of ``workload``: 12 against 14 (it was 23 before the start constants moved into the commit)
   * - DR9
     - If ``rxclkN`` stops right after the last beat of a burst, that beat stays in the capture flops and the idle timeout drops a complete burst.
     - minor
     - The sender keeps ``rxclkN`` running for two cycles after the last beat, as the DINT interface states under Lane receive.
     - ``clock_stop``, ``rxclkN`` stopped two cycles after a last beat: passed
   * - DR10
     - The crossing bound was written as ``-datapath_only`` at one destination period, which allows 20 ns on the Gray pointer from the core to a lane.
     - minor
     - ``set_max_delay -ignore_clock_latency`` at most the shorter of the two periods, with ``set_false_path -hold``.
     - ``signoff run --early`` on the placed database: sdc, constrained and exceptions passed (``runs/place2.rst``); the whole timing run is open
   * - DR11
     - The assembler was estimated at 20,000 cells, but its 96 slots each need a 40-to-1 capture mux of 6 bits, about 7,700 mux4 cells.
     - minor
     - The estimate is raised to 27,000 cells at ``WIN_DEPTH`` 16, and ``WIN_DEPTH`` is set at the first synthesis.
     - cell count by unit at the first synthesis: the assembler came to 47,605 cells at ``WIN_DEPTH`` 16, so ``WIN_DEPTH`` is 8 (``runs/synth1.rst``)
   * - DR12
     - Seven of the nine ``addr1`` pins of a store macro face away from its read side.
     - minor
     - The macros stand 60 µm apart so that both sides can be reached, and the floorplan states where each port's pins lie.
     - placement runs with soft blockages at the channel mouths (``runs/``); global route open
   * - DR13
     - A reset of the block alone leaves the credit count wrong. With the decoder holding 3,000 unread couples of its 4,096, a count restored to 4,096 overflows the decoder, and a count reset to zero hangs the link.
     - serious
     - After a core reset the link is down. The block sends nothing and ignores ``credit_rtn`` until software writes ``CREDIT`` with ``START`` and the decoder's free space.
     - ``core_reset`` and ``credit``: passed
   * - DR14
     - With 32 descriptor slots, both lanes complete a 6,384-LLR burst at rate 6/7 and then send back-to-back bursts with N = 72, of one page each. The short bursts take the pages that the long ones free, and 42 bursts wait with pages still free, so bursts are dropped for want of a slot.
     - serious
     - ``u_desc`` holds 64 slots of 4 words in place of 32 slots of 8 words. The slot number is the burst's first page, and L and the page count come from the entry, so there is a slot for every page.
     - ``storage``: passed; storage model: no drop at the window's rate, 45 slots in use at the peak; at a drain of only 0.6 couples per cycle the short bursts overflow the pages, not the slots (``runs/model.rst``)
   * - DR15
     - If ``rxclkN`` starts together with the first burst after reset, the tag beat arrives before the lane's reset and ready synchronizers have seen four edges. The beat is discarded, and the burst is lost without a count.
     - minor
     - The sender gives at least eight ``rxclkN`` cycles with ``rxN_valid`` low after ``rst_n`` rises and before the first tag beat, as the DINT interface states under Lane receive.
     - ``clock_stop``: passed
