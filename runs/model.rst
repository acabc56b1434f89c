Reference model runs
====================

The reference model is written in SystemVerilog and runs under Verilator. ``model/dint_model_pkg.sv`` holds the formats and orders of the DINT interface (Waveform table, Codeword order, Storage) and a lane model of the Lane events table, for the testbench to predict couples, tags, order and counters. ``model/dint_window_model.sv`` is a cycle model of the assembler window. ``model/dint_window_sweep.sv`` sweeps it over the legal entries, and ``model/dint_storage_model.sv`` runs the storage budget. ``model/Makefile.inc`` holds the targets below, and every product goes to ``build/model/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Wall time
   * - ``model-sweep``
     - every legal entry at depths 8, 12, 16, 24 and 32, one process per depth and rate
     - 16 s with 12 processes (153 s of CPU, longest piece 6.7 s)
   * - ``model-check``
     - the literal form of the window rules against the fast form, every entry at depth 16
     - 170 s with 8 processes, set by the longest piece
   * - ``model-storage``
     - storage cases A and B, each at the window rate and at 0.6 couples per cycle
     - under 0.1 s each
   * - ``model-cases``
     - the depth-16 sweep of all rates in one process, which writes ``tests/cases/window_cases.txt``
     - 26 s

``make model`` runs ``model-sweep`` and ``model-storage``. It should be given ``-j12``.

Window model
------------

The window holds D couples of six slots. One couple enters in each cycle where the window holds fewer than D couples at the start of the cycle, so a retire frees its place for the next cycle only. The slots of a couple that enters in cycle t compete from cycle t+1. A punctured slot is complete at entry. In every cycle each macro grants its oldest pending slot (oldest couple first, then lowest slot), and every slot waiting on the same word is marked. A slot that enters while its word is in flight, including a grant made in the same cycle, takes that read, so no word is granted twice while in flight. Data granted in cycle g is in the slot in cycle g+4, and the head couple retires in that cycle at the earliest. One couple retires in each cycle, and the transmit side never stalls. Each entry is run as one burst from an empty window, and its figure is N divided by the cycles from its first retire to its last, inclusive.

A word is identified by its word number within the burst. Every page map is one to one, so the page map cannot change which slots share a word, and the model needs none. ``MOD`` has no effect on the data path, so every entry is swept with ``MOD`` 0.

The fast form keeps a queue of pending words for each macro, in the order of each word's oldest waiting slot, so the cycle loop allocates nothing. The literal form scans every slot of the window in every cycle and asserts that no word is granted while a grant of it is in flight. Both forms agreed on the first retire, the last retire and the cycle count of all 165,529 entries at depth 16 and of every tenth entry at depths 8, 12, 24 and 32, and the assertion never fired::

   SUMMARY depth=16 read_cycles=4 rates=0..0 entries=15409 below_gate=0 literal_mismatches=0
   SUMMARY depth=16 read_cycles=4 rates=7..7 entries=24730 below_gate=0 literal_mismatches=0

Window sweep
------------

The sweep covers every ``RATE``, every N from 4 while L is at most 6,400, and every factor pair R × C = L with R at least 5 and C at least 2. That is 165,529 entries at each depth. No entry falls below 0.6 couples per cycle at any depth swept, so the gate holds at depth 16.

.. list-table:: Lowest couples per cycle by rate and depth, with N and R of that entry
   :header-rows: 1

   * - Rate
     - D = 8
     - D = 12
     - D = 16
     - D = 24
     - D = 32
   * - 1/3
     - 0.6181 (814, 33)
     - 0.6692 (437, 69)
     - 0.6828 (437, 69)
     - 0.6978 (665, 105)
     - 0.7123 (817, 129)
   * - 2/5
     - 0.6776 (988, 26)
     - 0.7341 (646, 85)
     - 0.7408 (646, 85)
     - 0.7547 (646, 85)
     - 0.7726 (836, 110)
   * - 1/2
     - 0.7181 (950, 20)
     - 0.7739 (1140, 24)
     - 0.8272 (627, 66)
     - 0.8444 (1026, 108)
     - 0.8531 (1045, 110)
   * - 2/3
     - 0.8242 (1800, 15)
     - 0.9257 (760, 24)
     - 0.9333 (14, 6)
     - 0.9333 (14, 6)
     - 0.9333 (14, 6)
   * - 3/4
     - 0.8373 (2166, 16)
     - 0.9429 (33, 11)
     - 0.9429 (33, 11)
     - 0.9429 (33, 11)
     - 0.9429 (33, 11)
   * - 4/5
     - 0.8559 (2310, 16)
     - 0.9444 (17, 22)
     - 0.9444 (17, 22)
     - 0.9444 (17, 22)
     - 0.9444 (17, 22)
   * - 5/6
     - 0.8639 (2406, 16)
     - 0.9444 (17, 7)
     - 0.9444 (17, 7)
     - 0.9444 (17, 7)
     - 0.9444 (17, 7)
   * - 6/7
     - 0.8795 (2475, 16)
     - 0.9524 (20, 24)
     - 0.9524 (20, 24)
     - 0.9524 (20, 24)
     - 0.9524 (20, 24)

From rate 2/3 up, the lowest figures at depths 12 and above come from bursts of 14 to 33 couples that lose one cycle to a single conflict.

.. list-table:: Lowest entries at depth 16
   :header-rows: 1

   * - Rate
     - N
     - R
     - C
     - L
     - Couples per cycle
   * - 1/3
     - 437
     - 69
     - 38
     - 2,622
     - 0.6828
   * - 1/3
     - 589
     - 93
     - 38
     - 3,534
     - 0.6833
   * - 1/3
     - 665
     - 105
     - 38
     - 3,990
     - 0.6835
   * - 1/3
     - 532
     - 84
     - 38
     - 3,192
     - 0.6838
   * - 1/3
     - 646
     - 102
     - 38
     - 3,876
     - 0.6843

The two entries of DR1 run close to the peak with the hashed striping. No two of their slots in the window share a word.

.. list-table:: DR1 entries
   :header-rows: 1

   * - Entry
     - D = 8
     - D = 12, 16, 24, 32
   * - rate 1/2, N = 840, R = 48, C = 70
     - 0.9988
     - 0.9988
   * - rate 1/3, N = 420, R = 72, C = 35
     - 0.9700
     - 0.9929

The lowest figure at depth 16 is 0.683, which leaves 14% over the 0.6 bound. The earlier estimate of 0.90 at depth 16 and 0.75 at depth 8 is not reproduced. The lowest entries are rate 1/3 with C = 38. Consecutive codeword indices then lie 38 LLRs (7.6 words) apart in the store, and over some 16-couple stretches of those bursts up to 42 of the 96 reads fall on one macro, although over the whole burst the macros are evenly loaded. The read latency does not explain the difference. With data in the slot two or three cycles after the grant, instead of four, the lowest figure at depth 16 only rises to 0.6877 and 0.6856.

Bench cases
-----------

``tests/cases/window_cases.txt`` is written by ``model/dint_window_sweep.sv`` with ``+cases``. Its first line starts with ``#`` and names the program. Each further line gives one case as ``rate n r c`` in decimal, followed by ``#`` and the couples per cycle that the model gives at depth 16. The lines are the two DR1 entries and then the five lowest entries at depth 16. A reader takes each line with ``$fgets``, skips it when it starts with ``#``, and reads the four numbers with ``$sscanf`` and ``"%d %d %d %d"``.

Storage budget
--------------

Two lanes send back-to-back bursts at rate 6/7. Each lane sends one beat in 1.5 core cycles on average (beats in cycles 0, 1, 3, 4 and so on), counting the tag beat. The lanes start in the same cycle, so they complete together, and lane 0's burst is queued first. A page is taken, the lowest free one, when the first word of the page is written, with the fifth LLR of that word or with the last LLR of the burst. A burst that finds no free page is dropped, frees its pages, and its later beats are discarded. The descriptor slot is the burst's first page, and the model counts a slot taken twice. Bursts are assembled one at a time in completion order, starting the cycle after completion. A burst's pages are freed at its last retire. With the window rate, that retire is placed as the window model places it for the factor pair of L with the lowest figure at depth 16. With 0.6 couples per cycle, the same first retire is kept and N/0.6 cycles follow. Assembling one burst after another ignores the overlap of consecutive bursts in the window, so both drains are slower than the assembler's.

Case A sends 16 bursts on each lane with N = 2,742 (L = 6,398, the longest legal burst at rate 6/7, 20 pages). Case B sends one burst with N = 2,736 (L = 6,384) on each lane and then 400 bursts with N = 72 (L = 168, one page) on each lane.

.. list-table:: Storage results at depth 16
   :header-rows: 1

   * - Case
     - Drain
     - Peak pages
     - Peak slots
     - Peak bursts stored
     - Dropped
   * - A
     - window, 0.9993
     - 52
     - 4
     - 2
     - 0
   * - A
     - 0.6
     - 60
     - 4
     - 2
     - 0
   * - B
     - window, 0.9960 and 0.9863
     - 64
     - 45
     - 44
     - 0
   * - B
     - 0.6
     - 64
     - 46
     - 45
     - 28 (14 on each lane)

Case A stays within the 64 pages at either drain rate, with 60 pages at 0.6 couples per cycle as the budget expects. In case B the descriptor slots never run out while pages are free, because each slot is the first page of a burst. No slot was taken twice, and 45 slots were in use at the peak, more than the 32 slots of the earlier descriptor layout. Pages do run out in case B. At the window rate every page is in use at the peak but no burst is dropped, and the same holds with lane 1 starting 1 to 253 cycles after lane 0. At 0.6 couples per cycle, short bursts find no free page and are dropped with ``OVERFLOW``::

   RESULT case=B depth=16 peak_pages=64 at cycle 12373 peak_slots=46 peak_bursts_stored=45
   RESULT case=B completed=387,387 dropped=14,14 emitted=774 slot_collisions=0 cycles=114436 free_at_end=64

Case B therefore has no page margin. It passes only because the assembler runs near one couple per cycle on these entries, and a drain near the 0.6 bound drops bursts.

Not covered
-----------

The window model runs each burst alone from an empty window, so it does not measure the handover between bursts or a transmit side that withholds credit. The room rule and the cycle in which an entering couple first competes are the conservative choices stated above. An RTL that frees a place in the cycle of the retire will do as well or better. The storage model leaves out the lane FIFO, packer and write-arbiter latency, and it places the lanes in step. Nothing here is compared against the RTL, which the testbench does. The package uses ``const ref`` arguments and classes, which Icarus does not read, so it serves Verilator benches only.
