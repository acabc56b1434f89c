Placement run place3: latency fix and the assembler's declared mark signals
=========================================================================

The third placement ran the RTL of commit 612677c (start constants derived at the waveform table's commit, assembler mark signals declared before use) with the bench change of commit b56d7ed, which does not reach the netlist. The flow differs from place2 only in its split settings files and the antenna gate areas in the run-time copies of the macro LEFs, which placement does not read. Synthesis took 6:13, floorplan 2:53, global placement 20:52, resizing 3:14 and detailed placement 3:33 on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - place2
     - place3
   * - Cells after synthesis
     - 50,039
     - 58,922
   * - Placed cells
     - 55,075
     - 63,405
   * - Core (um)
     - 3,349.7 x 2,091.7
     - 3,428.4 x 2,140.6
   * - Utilization after placement
     - 46.0%
     - 46.0%
   * - WNS / TNS at ss, ideal clocks (ns)
     - -1.51 / -26.5
     - +0.18 / 0.00
   * - Worst hold (ns)
     - +0.34
     - +0.39
   * - Transmit outputs, worst setup (ns)
     - +0.25
     - +0.28

Placed cells by unit: ``u_asm`` 33,345, ``u_wft`` 16,845, ``u_pgm`` 6,040, ``u_csr`` 1,883, ``u_tx`` 769, ``u_pack0`` and ``u_pack1`` 592 and 577, ``u_lane0`` and ``u_lane1`` 353 and 364, ``u_apb`` 141, the store wrappers 68 to 341 each, and 485 at the top. The waveform table grew by 7,400 cells with the per-entry start constants, and the loader's start path that failed in place2 is gone.

The worst path is now the window's one-cycle select-and-mark loop (DR2), from ``u_asm/u_win/g_couple[2].pend_q[0]`` to ``u_asm/u_win/g_couple[4].pend_q[1]``, 12.01 ns against 12.20 ns required::

   u_asm/u_win/_30454_/X (sky130_fd_sc_hd__or3b_1)    1.072    5.922
   u_asm/u_win/_30470_/X (sky130_fd_sc_hd__or4b_4)    1.344    7.265
   u_asm/u_win/_31448_/X (sky130_fd_sc_hd__or4_1)     1.373   10.859
   u_asm/u_win/g_couple[4].pend_q[1]$_DFF_PN0_/D              12.013
                                    0.184   slack (MET)

The next four endpoints are in the same loop, between +0.31 and +0.35 ns. The lane capture flops have +2.35 ns and the APB inputs +19.4 ns.

The placement check passed with 0 misses. Scan chains are not yet stitched on this database, so the check noted their count as unchecked. ``signoff run --early`` passed lock, constrained (19 of 19), exceptions, sdc (23 of 23) and the tap rule, with 28,490 unconnected scan pins (SCD and SCE of 14,245 scan flops) noted as allowed only in an early run.

.. image:: place3/layout.png
