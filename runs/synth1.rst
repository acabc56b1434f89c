First synthesis and the choice of WIN_DEPTH
============================================

The first ORFS synthesis of the full RTL (hierarchical, WIN_DEPTH 16, commit c035fb0) gave 66,380 cells, nine macros included, against the planned 38,000. The assembler's window dominates, as planned, but at a larger size than its estimate.

.. list-table:: Cells by unit, ORFS synthesis at WIN_DEPTH 16
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_asm``
     - 47,605
     - 495,366
   * - ``u_wft``
     - 9,126
     - 159,721
   * - ``u_pgm``
     - 5,175
     - 70,000
   * - ``u_csr``
     - 1,523
     - 19,580
   * - ``u_pack0``, ``u_pack1``
     - 1,108
     - 13,560
   * - ``u_lane0``, ``u_lane1``
     - 751
     - 12,321
   * - ``u_tx``
     - 617
     - 9,840
   * - ``u_apb``
     - 137
     - 2,820
   * - stores, descriptor store and reset synchronizers
     - 349
     - macros only

A flat Yosys synthesis with the ss Liberty of the same RTL gave 47,540 cells at WIN_DEPTH 8, 59,681 at 16 and 90,900 at 32, so each couple of window depth costs about 1,500 cells and the rest of the block about 35,000. No depth in the allowed range of 8 to 32 reaches 38,000, and 8 comes nearest. WIN_DEPTH is therefore set to 8 (commit c79bed3). The count is reported as it stands and is not padded or cut.

Throughput at depth 8 rests on the model sweep of every legal entry (``runs/model.rst``): worst 0.618 couples per cycle (rate 1/3, N = 814, R = 33, C = 148) against 0.683 at depth 16. The bench's ``window`` run at depth 8 measures 0.625 on that entry and at least 0.629 on the other four worst entries. The specification states throughput at 16, as the requirements ask, and this record gives it at 8 as well.

The unit synthesis of the assembler author (Yosys and ABC with the ss Liberty, no scan) put the assembler at 24,748 cells at depth 8, 39,902 at 16 and 69,862 at 32, and its pre-layout slack at ss at +1.06 ns at depth 8 and -3.07 ns at 16 before sizing, the select-and-mark loop being the longest path. That supports depth 8 for timing as well.

The second ORFS synthesis at depth 8 gave 50,039 cells (run ``place2``).
