Trial synthesis and the choice of K
===================================

We synthesized the first complete RTL for each legal K with our synthesis script at the slow corner, before scan replacement and spares, and placed the K = 4 netlist through the whole flow to count placed cells. The RTL was that of the working tree before the top was committed (commit 3c7ed4d carries it with the frame hand-over then shortened).

.. list-table::
   :header-rows: 1

   * - K
     - synthesized cells
     - registers
   * - 3
     - 24,524
     - 4,070
   * - 4
     - 26,488
     - 4,366
   * - 5
     - 28,641
     - 4,661
   * - 6
     - 30,901
     - 4,930

Scan replacement, spares (2.4%), timing repair and port buffers add about a fifth. K = 4 placed as 31,987 cells (run 8 below), which is within 0.1% of the 32,000 planned, so K stays at 4. K = 5 would place at about 34,500. No function was added or cut to reach the count.

The first synthesis also showed that three registers kept for the B stepping (``u_cdc.xdom_spare_q``, ``u_refit.cut_q``, ``u_refit.d_min_q``) were removed because nothing reads them in A. The synthesis script now keeps them by name.
