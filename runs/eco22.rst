Runs eco22a to eco22d: the ECO stage on route21 for the core_clk insertion and setup
====================================================================================

Route21 (``route21.rst``) misses the ``core_clk`` insertion at ss (3.823 ns against 3.5 ns) and setup at ss (-2.107 ns), with 921 slew and 2 capacitance misses, where route18, of the RTL before the packer change of commit 11927fa, met the insertion (3.304 ns) and reached -1.188 ns of setup with 633 slew and 1 capacitance misses. The ECO stage (``flow/eco.tcl``) was extended to take both on route21's filled database, with the sign-off's extraction of it (``signoff run --only parasitics -D routed=5_3_fillcell``, the same extraction that ``make eco`` runs). Each trial ran the stage through ORFS's ``run`` target on a copy of route21's build folder at 7 to 12 threads, as ``make eco`` does (``runs/eco22/run.sh``). Eco22a ran the stage of commit 116b115 with hold repaired only where it was missed before the ECO (nowhere), eco22b that of dcfdf53, eco22c that of 116b115 with the estimates scaled (below), and eco22d the stage that ``runs/eco22/eco.patch`` makes of ``flow/eco.tcl``, which is dcfdf53's with the slew, capacitance and setup repairs left out (``ECO_CLOCK_ONLY``). None of them met the stage's own checks and the figures together, so ``flow/eco.tcl`` is back at route21's stage and route21 stays the block's layout.

Clock tree
----------

Route21's tree was balanced at placement to its latest leaf. Routed, its sinks arrive from 3.313 to 3.823 ns at ss (late, derated), and 13,975 of the 13,987 sinks that the stage walks lie over 3.35 ns. Every sink path holds at least one delay stage. The stage now walks the tree from the ``core_clk`` port, and from the root down it shortens or removes each delay stage over sinks later than 3.35 ns, by the least that brings its subtree within 3.35 ns without taking any sink below 2.95 ns. Subtrees that reach a fenced flop or anything other than a register, a macro or an antenna diode are left alone, which keeps 9 stages above the transmit flops. On route21 the plan is the same in every trial::

   dint eco clock: 13987 sinks from 3.313 to 3.823 ns, 13975 over 3.35 ns, 9 stages left as they are
   dint eco clock: 117 stages to change, sinks planned from 2.975 to 3.450 ns
   dint eco clock: 80 stages resized, 37 removed

The 59 sinks planned at 3.45 ns hang below ``core_clk_group_112``, a ``clkbuf_16`` at (1,705, 1,300) um that drives a single leaf 1,675 um away at (3,380, 1,325) um with 0.80 ns of delay, and their one delay stage cannot give more.

Setup repair
------------

A trial repair with the whole block's sign-off extraction and estimates for the changed nets (probe, no routing) took the loop from -2.107 to -0.050 ns with 751 resized cells and 185 buffers. The resizer builds buffer trees from global routes, which a loaded routed database lacks, and it stopped on them (``RSZ-0074``) unless the block was first routed globally in the same session. With the router's incremental mode started first it stopped on nets that the router had not routed, and without any global router it crashed in a pin swap. Buffer removal merges nets that the session's router does not hold (``GRT-0013``, ``GRT-0703``), so it is skipped.

On route21's worst path the routed nets carry 1.06 to 1.41 times the wire capacitance that global routing estimates. Trial eco22c scaled the estimates by 1.25, and its repair stopped at -0.539 ns (estimated) after 1,500 resized cells and 500 buffers, with 1,774 changed cells and 3,816 nets over the stage's bounds of 1,500 and 6,000, so it failed without routing.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Estimates, rerouting
     - Repair (estimated setup)
     - Changed cells, rerouted nets
     - Detailed route
     - Detours
   * - eco22a
     - global routes, block routed globally in full after the repairs
     - -0.135 ns; 704 resized, 200 buffers, 12 cloned, 258 pin swaps
     - 1,060, 2,685
     - 31,068 violations after iteration 0, clean after 15
     - 475 (``net36630`` 680.6 to 3,510.1 um)
   * - eco22b
     - placement, incremental global routing
     - +0.050 ns; 477 resized, 99 buffers, 5 cloned, 212 pin swaps; hold repaired
     - 815, 2,208
     - 25,934 violations after iteration 0, clean after 21
     - 127 (``u_asm/u_win/_16412_`` 177.6 to 2,991.2 um)
   * - eco22c
     - global routes scaled by 1.25
     - -0.539 ns; 1,500 resized, 500 buffers
     - 1,774, 3,816
     - not run, over the bounds
     - n/a
   * - eco22d
     - as eco22b, clock changes and hold repair only
     - not run; 52 hold buffers
     - 175, 215
     - 428 violations after iteration 0, clean after 4; one antenna round (131 and 9 diodes), clean
     - none; 3 nets still over the antenna ratio after its round

Routed in full, eco22a's global router counted the existing wires as blockages and sent the rerouted nets round the window's full tiles. Its routed database, measured for information (``signoff run --only parasitics,slack,electrical -D routed=5_4_eco_routed``), gave::

   fail setup/func/ss_100C_1v60: -18.534 ns (at least 0), u_asm/u_win/g_couple[6].pend_q[5]$_DFF_PN0_/Q to u_asm/u_win/g_couple[2].pend_q[0]$_DFF_PN0_/D; 274 of 31823 endpoints miss
   fail slew/func/ss_100C_1v60: 1633 pins over; worst u_asm/u_win/place29960/A 13.61 ns (at most 1)
   fail hold/func/ff_n40C_1v95: -0.041806 ns (at least 0), u_wft/g_entry[24].parity_start_q[43]$_DFF_P_/Q to u_wft/g_entry[28].parity_start_q[43]$_DFF_P_/SCD

The detour check rejects such a route, as it must. Eco22b rerouted incrementally, as route21's ECO did (6 detours in 202 nets), but with ten times the nets it still sent 127 round the window, most of them the repair's new nets.

Eco22b's routed database, measured the same way, gave -9.542 ns of setup at ss (``g_couple[3].pend_q[4]`` to ``g_couple[3].wait2_q[5]``), 764 slew and 23 capacitance misses at ss and -0.023 ns of hold at ff.

Clock changes alone
-------------------

Eco22d passed the detour check, routed clean and left three nets over the antenna ratio (``u_wft/net33082`` at 622 against 400 on met1 and met2), since the stage repairs antennas once. It was finished (``make finish``), and its sign-off extraction, slack and electrical checks (``-D routed=5_4_eco``) and the clock report were run (``eco22/clocks_ss_eco22d.txt``, ``eco22/clocks_ff_eco22d.txt``, worst setup path ``eco22/setup_func_ss_eco22d.txt``); the whole sign-off was started and stopped, because the clock report had already failed on the skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route21
     - Eco22d
   * - Setup, func, ss
     - -2.107 ns, 195 endpoints
     - -2.086 ns, 197 endpoints, the same loop path
   * - Hold, worst
     - +0.025 ns
     - +0.006 ns
   * - Slew misses at ss (tt)
     - 921 (9)
     - 932 (9)
   * - Capacitance misses at ss
     - 2
     - 2
   * - core_clk insertion at ss
     - 3.823 ns
     - 3.696 ns (``g_couple[0].onehot_q[46]``), 247 sinks over 3.5 ns
   * - core_clk skew at ss (ff)
     - 0.510 ns (0.168)
     - 0.702 ns (0.260), earliest ``g_couple[4].row_q[42]`` at 2.994 ns
   * - Lanes and transmit spread
     - pass
     - pass, within 3 ps of route21

The plan expected the sinks from 2.975 to 3.450 ns. The early end came out as planned and the late end did not, because a stage that drives a long wire also sharpens the slew into the buffer behind it. On the latest path both stages were removed (``core_clk_delay_727``, ``clkbuf_2``, ahead of ``g_couple[0]``'s clock gate, and ``core_clk_delay_638``, ``clkbuf_4``, behind it), yet the sink arrived only 0.119 ns earlier (3.815 to 3.696 ns): the gate now drives its 15 loads directly and took 0.777 ns against 0.503, and ``core_clk_group_126``, which drives one leaf far away, took 0.899 ns against 0.689. A removal is worth about 0.1 ns less than the stage's delay only where the stage stands beside a light load; beside a gate or a long wire it is worth far less, and a model of that, or a second round measured on the routed tree, is needed.

Not run
-------

No trial was taken through the whole sign-off, since none improved the block without breaking a met figure or the stage's checks. The ECO stage does not repeat its antenna repair; a second round would have been needed for eco22d.
