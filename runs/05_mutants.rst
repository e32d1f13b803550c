Mutants
=======

The first mutant run of the whole testbench (sign-off command, ``--only coverage,mutants``) caught 25 of 30 mutants drawn over all modules, one short of the 26 needed, and 15 of 20 in control logic, against 14. Coverage passed at 99.5% of lines and 98.8% of branches.

Survivor 12 (``~scan_mode`` stuck at 1 on a hit store's write select) let a hit store be written in test mode, which the interface forbids. The testbench's SRAM models now fail a run when any macro enable rises while ``scan_mode`` is high, and the ``scan_mode`` run offers two frames in test mode. That caught it and brought the draw to 26 of 30. Six ``rst_n`` pulses at random points of a refit were added to the ``reset_core`` run for survivor 105.

The survivors left, with the reason that no test shows them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no test sees it
   * - 5, 94
     - the counter registers load without waiting for the snapshot handshake
     - the held snapshot is reset by both resets, so counters still read 0 after a reset, and one update comes three ``pclk`` edges early, which no APB read sequence can resolve
   * - 95
     - the held ``DROPPED`` value loads every cycle
     - its source is itself a register set at the hand-over, so the value is the same; drops right after a hand-over are tested and pass
   * - 105
     - ``u_refit.offset_last_q`` is not reset
     - the flag is used only with its valid bit, which reset clears; 600 mid-refit resets over 100 seeds did not show it
   * - 93, 101
     - the control send condition
     - the core still ends with the last value written within 300 ns; skipped intermediate values are allowed
   * - 14, 18, 19
     - clock-gate enables stuck at 1
     - they change only clock power

The whole bench runs in about 1.4 s in Verilator. The CI run of commit 326a321 (clean clone, empty HOME) passed bench, coverage and mutants in 343 s.
