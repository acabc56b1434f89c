Runs x1 and eco23a to eco23d: ECO routing inside the pins' box, and a measured core_clk plan
=============================================================================================

Route21 (``route21.rst``) misses setup at ss (-2.107 ns), the slew and capacitance limits at ss (921 and 2 misses) and the ``core_clk`` insertion at ss (3.823 ns against 3.5 ns, skew 0.510 ns). Trials eco22a and eco22b (``eco22.rst``) showed that a setup repair in the ECO stage sends many rerouted nets round the window's full tiles, and eco22d that removing delay stages by a fixed gain model breaks the skew. These trials test two changes to the ECO stage on route21's filled database, with the sign-off's extraction of it, each in a copy of route21's build folder (``eco23/run.sh``). None of them ended within the session, and nothing was taken: ``flow/eco.tcl`` is still route21's stage, and route21 is still the block's layout.

Changes tried
-------------

- Routing inside the pins' box (``eco23/eco.patch``): after incremental global routing, a rerouted net whose global route leaves its pins' bounding box (widened by 10 um and one global-routing cell) gets guides over that box on met1 to met4, so that the detailed router keeps it inside; nets still detoured after the detailed route get the same guides and a second route. Antenna repair runs up to three rounds.
- A measured clock plan (``eco23/clock_plan.tcl``): for the latest sink, every stage on its path is tried with another clock buffer or delay cell, or, for a ``core_clk_delay_*`` stage, taken out; each trial is timed on placement estimates and judged over all sinks of the stage's driver, as the sign-off's extracted arrival plus the change in the estimate. The change that brings the stage's subtree within the target (3.45 ns) with the least move, or else gains most, is kept, as long as no sink under the driver falls below the floor (3.05 ns) or becomes later; the plan stops when the latest sink has no gaining change.

Run x1: eco22b's detoured nets inside their box
-----------------------------------------------

On eco22b's routed database (``5_4_eco_routed.odb`` of the ``route22c`` copy), the 127 nets that eco22b's detour check named lost their wires and got box guides (margin 10 um); ``detailed_route`` at 8 threads went from 5,963 violations after iteration 0 to 75 after iteration 11, in about 35 minutes, and was stopped during the next iteration, 10 minutes in, to free the cores for eco23a and eco23b. No routed database was written, so lengths and timing were not measured.

The clock plan on route21
-------------------------

Timed by the plan itself on route21, 152 changes (among them ``core_clk_delay_727`` and ``core_clk_delay_267``, which stood ahead of window clock gates, removed) were predicted to bring the sinks from 3.313 to 3.823 ns down to 3.070 to 3.566 ns at ss; the plan stopped on ``g_couple[0].onehot_q[46]``, whose path (``core_clk_branch_22``, the couple's clock gate, a ``clkbuf_8`` stage, ``core_clk_group_126`` and a leaf 1,633 um away) had no gaining change left. Timed again over the whole tree with every delay recomputed (an own probe, not kept), the same changes gave 3.068 to 3.572 ns at ss, and at ff 1.100 to 1.333 ns late and 0.995 to 1.206 ns early (route21: 1.208 to 1.376 and 1.093 to 1.245 ns). The prediction meets the 0.6 ns skew but not the 3.5 ns insertion, so the plan alone cannot close the insertion on this tree.

Two further changes were tried by hand on the plan and dropped:

- Moving a buffer that drives a far leaf halfway towards it: ``core_clk_group_112`` moved to the middle of its 1,675 um wire made its sinks 0.5 ns later with every delay recomputed, since its driver, the couple's clock gate, then drives the long half.
- Moving a clock gate's clock input up past its parent buffer: the incremental timing after such a change disagreed with a full recomputation, and, recomputed in full, moving ``g_couple[0]``'s gate onto ``core_clk_root_3``'s net made that root's other branches later, up to 3.638 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Stage
     - Repairs (estimated)
     - Changed cells, rerouted nets, box guides
     - Detailed route
   * - eco23a
     - setup at any depth, slew, capacitance, hold; no clock plan; 7 threads
     - setup +0.039 ns (525 resized, 130 buffers, 9 cloned, 231 pin swaps); 56 resized and 21 buffers for slew and capacitance
     - 715, 2,181, 463
     - 41,577 violations after iteration 0, 8,881 after iteration 9, about 1 h 35 min; stopped to free the cores for eco23d
   * - eco23b
     - as eco23a, with the clock plan; 8 threads
     - plan: 152 changes, setup -2.088 ns after it; setup -0.016 ns (470 resized, 85 buffers, 6 cloned, 201 pin swaps); 125 hold buffers
     - 897, 2,328, 399
     - 40,663 violations after iteration 0, 3,399 after iteration 12, 2 h 36 min; stopped
   * - eco23d
     - the clock plan, slew, capacitance and hold; no setup repair; 7 threads
     - plan: 152 changes, as eco23b
     - 354, 589, 57
     - 8,304 violations after iteration 0, down to 1, where the last 16 counts stayed; 2 h 38 min, stopped at the end of the session with no routed database written

With box guides the detailed router went through the window's full tiles instead of round them, and took far longer: eco22b, with the global router's guides, was clean after 21 iterations. None of the trials reached a routed database, so none was extracted or measured; the clock plan's effect on the routed tree, on setup and on hold is not known.

Not run
-------

The trials' routed results, their extraction, slack, electrical and clock reports, and any whole sign-off. The stage of ``eco23/eco.patch`` gives eco23d by default, eco23b with ``ECO_SETUP=1`` and eco23a with ``ECO_SETUP=1 ECO_CLOCK_PLAN=0``; the trials ran the same stage with its switches set by environment and the plan read from ``flow/``.
