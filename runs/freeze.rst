RTL freeze
==========

The RTL is frozen at commit 612677c. Every later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, given in its commit and in the run record that follows it. One change followed: the window's couple select (``rtl/dint_asm_win.sv``), for the setup misses of run place9 at global routing, all in the select-and-mark loop (``dr2.rst``).

At freeze the testbench passes all twelve runs, covers 99.8% of the lines and 99.4% of the branches, and catches 26 of 30 mutants overall and 18 of 20 in control logic (``signoff run --only bench,coverage,mutants`` at commit 080156a, whose RTL is that of 612677c). Coverage joins the CI checks from here on.

Outline
-------

The areas below are those of the frozen netlist at the flow's synthesis and floorplan stages. The core is what a utilization of 45% at an aspect of 1.6:1 gives, with a margin of 12 um to the die edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 722,470 um2
   * - Standard cells after scan flop replacement (floorplan)
     - 836,002 um2
   * - Nine SRAM macros
     - 2,471,003 um2
   * - Core
     - 3,428.38 x 2,140.64 um (7,338,927 um2)
   * - Die
     - 3,452.89 x 2,167.06 um

Placement, the clock tree and repair add cells to this: run place5 has 925,476 um2 of standard cells and 46.2% utilization.
