Placement run place2: WIN_DEPTH 8 on the designed floorplan
===========================================================

The second placement (commit c79bed3 RTL with the flow of commit a00aba1: WIN_DEPTH 8, empty adder map) ran through synthesis, floorplan, global and detailed placement in 17 minutes on 8 threads (synthesis 2:50, floorplan 1:15, global placement 9:00, resizing 1:28, detailed placement 2:05).

.. list-table::
   :header-rows: 1

   * - Figure
     - place1
     - place2
   * - WIN_DEPTH
     - 16
     - 8
   * - Cells after synthesis
     - 66,380
     - 50,039
   * - Placed cells
     - 75,512
     - 55,075
   * - Core (um)
     - 3,454.1 x 2,157.0
     - 3,349.7 x 2,091.7
   * - Utilization after placement
     - 46.6%
     - 46.0%
   * - WNS / TNS at ss, ideal clocks (ns)
     - -10.98 / -1,835
     - -1.51 / -26.5
   * - Worst hold (ns)
     - +0.39
     - +0.34
   * - Transmit outputs, worst setup (ns)
     - -1.56
     - +0.25

Placed cells by unit: ``u_asm`` 32.7k, ``u_wft`` 9.4k, ``u_pgm`` 5.9k. The worst path is the assembler loader's start index, from ``u_asm/u_load/nx_r[0]`` to ``u_asm/u_load/nx_start_j[55]``, 13.50 ns against 11.99 ns required, through a chain of ``maj3`` and ``mux2`` stages. The next is ``u_asm/u_gen/channel[41]`` at -1.40 ns. Both are in the per-burst start computation, which the latency fix moves into the waveform table's commit, so no RTL change was made for them alone.

The placement check (``scripts/check_floorplan.tcl``) passed on this database, and failed as expected on the case ``tests/cases/rotated_macro.tcl``, which turns ``u_store1`` upright::

   MISS macros: u_store1/g_2kbyte.u_macro is R0, expected MX

A later version of the check, which also holds every instance's supply pins to a supply net, found 44,003 unconnected supply pins on this database: the buffers that placement repair adds come without supply connections. ``flow/detail_place.tcl`` now ends with ``global_connect``.

``signoff run --early`` passed lock, constrained, sdc (23 of 23) and exceptions and the tap rule on this database. It had failed before on ``irq`` and on the shift-mode port budgets, which ``signoff/dint.toml`` now states.

.. image:: place2/layout.png
