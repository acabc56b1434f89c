Run cts11: core_clk tree with the wide gates on the trunk
========================================================

The clock tree stage of place10 left core_clk insertion at 3.650 ns and skew at 0.874 ns at ss (``place10.rst``). Run cts11 repeats that stage on place10's placement (``3_place.odb``, three threads) with the changed ``flow/clock_tree.tcl``.

Cause
-----

The late pin, ``u_store3`` clk1, was not slow by itself. Each waveform table entry's 215 flops spread over about 2,400 x 600 um at the density of 0.32, and its clock gate stood at the middle of its leaves. The gate (``sdlclkp_4``) drove 10 to 12 group drivers, 0.13 to 0.20 pF, in 0.84 to 1.05 ns, and each group driver then drove a wire of up to 1,500 um to a single leaf. That path reached 3.64 ns even with every buffer at full size, and the balancing pass slowed the rest of the tree towards it, the macro branch included. The wire delay from any driver to its farthest load was at most 0.054 ns, so wire resistance was not the cause.

Fix
---

- A gate whose leaves come within 250 um of the trunk now stands on the trunk, 12 um from its neighbours, fed by a root without a branch stage. It drives two to four region drivers of its own, with group drivers halfway out to the leaves. This takes 42 gates: the 32 waveform table entries, the couples and the address generators. Seven larger gates away from the trunk and the 24 small gates keep the earlier arrangement.
- A cluster several times over its budget is cut into as many parts at once, where halving left parts near half the budget.
- Leaf budget 0.15 pF (was 0.20), regions beside a gate 0.28 pF, slew limit for balancing inside the tree 0.48 ns (was 0.70).
- Roots take branches by load, and the tree leaves the corridor level with the middle of all leaves.

Results
-------

Clock report (``scripts/clock_report.tcl``) on each run's ``4_cts.odb`` with placement parasitics (``cts11/clocks_ss.txt``, ``cts11/clocks_ff.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - place10, ss
     - cts11, ss
     - place10, ff
     - cts11, ff
     - Limit
   * - core_clk insertion
     - **3.650**
     - 3.111
     - 1.466
     - 1.269
     - 3.5 at ss
   * - core_clk skew
     - **0.874**
     - 0.371
     - 0.381
     - 0.182
     - 0.6
   * - core_clk slew, worst tree pin
     - 0.698
     - 0.473
     - 0.348
     - 0.255
     - none set
   * - lane 0 / lane 1 insertion
     - 1.370 / 1.332
     - 1.370 / 1.332
     - 0.548 / 0.532
     - 0.548 / 0.532
     - 2.0
   * - transmit clock-to-pin spread
     - 0.422
     - 0.422
     - 0.147
     - 0.172
     - 1.0

The tree has 1,993 buffers (1,719 before). The flow's repair after the tree ended at setup WNS +0.004 ns with 24 hold buffers (place10: +0.001 ns, 116), and the stage took 771 s on three threads.

Gates on the trunk get their clock about 0.6 ns earlier than before, which takes as much from the setup of their enables, and their enable nets are longer (repair buffered 72 of them). The worst enable slack at any gate was +3.47 ns after the stage.

Not run
-------

Routing and extraction on this tree. The macro clock pins rest on the SRAM's typical Liberty at every corner, so the figures that include them are estimates.
