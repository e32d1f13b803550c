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
     - the held snapshot is reset by both resets, so counters still read 0 after a reset, and one update comes three ``pclk`` edges early, which no APB read sequence could resolve while the specification gave only a 300 ns window (answered below)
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

Survivors of runs 16 and 17
---------------------------

Runs 16 (A) and 17 (B) left survivors 5, 14, 18 and 19 in both draws and 25 in B's, where B needed one more catch. Each got a test written from the specification, run on A and on B. The outcomes below are from sign-off runs with ``--only design,bench,coverage,mutants`` on the testbench of commit 0dbb259, and from the clock gate bench.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Test added
     - A
     - B
   * - 5
     - ``FRAMES`` loads from the held snapshot on every ``pclk`` edge
     - the interface note now gives the edge on which the counters change (P4 after the snapshot's ``clk`` edge in simulation). The ``random``, ``frames`` and ``peaks`` runs read the counters back to back from P1, P2 or P3 after each hand-over and need the old snapshot before P4 and the new one from P4
     - caught (``frames``)
     - caught (``frames``)
   * - 94
     - ``CLUSTERS`` loads on every edge but the load edge
     - the same reads; ``frames`` has 16 frames that change all five counters at each hand-over
     - caught (``frames``)
     - caught (``frames``)
   * - 14, 18, 19
     - a bank's gate enable (14), a bank's busy (18) or the peak finder's busy (19) held at 1
     - the specification now states when each gated clock runs and must stop. The sign-off bench may not look inside the block, and no port shows a gate that stays open, so a bench of our own (``make gating``) checks the rules at each gate's output. ``make gating-catches`` holds each gate open by force
     - survived in sign-off; the gate bench fails all three (14 and 18 on edges in a quiet period, 19 on the peak finder's stop after the hand-over)
     - the same
   * - 25
     - a bit of the fourth list entry stuck at 0 in the merge mux that would put it in the third slot
     - none: see below
     - not drawn as a survivor (proved equal)
     - survived

Survivor 25 sits in a branch that no input reaches. In the merge, entry i's place starts at i and only adds counts that are 0 or 1, so ``place == q`` is false for every slot q below i, whatever the state and the inputs. This rests on reasoning about the RTL, not on a proof: the sign-off command's proof of the mutant stops at a bound of 8 frames without an answer. The mux is logic that never switches, and synthesis removes it. The peak finder synthesized alone (slow corner, ``--same-polarity``) gives 7,324 cells and a byte-identical netlist with or without the branches q < i, so the mux has 0 cells in the layout.

With these tests A caught 27 of 30 over all modules (90%) and 16 of 20 in control logic (80%), and B 26 of 30 (86.7%) and 16 of 20 (80%). Coverage stayed at 99.73% of lines and 99.59% of branches (B 99.73% and 99.60%). B's mutant item left the pending list.

The control-logic survivors 93, 101 (the control send condition) and 95 (the held ``DROPPED`` value) look unobservable at the ports under the interface note's rules. That rests on reasoning about the RTL and was not tested further. Survivor 105 stays as described above.

