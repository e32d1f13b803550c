Runs
====

Figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty. Placement runs have ideal clocks, routed runs extracted parasitics. Area is the standard-cell area. Runs 1 to 9 used the RTL of the working tree before the design description was committed, so they name no commit. Every run, a layout or a whole sign-off run, has one number, and the records use only that number. Run 13's layout was not kept, so it names no commit. Run 11 has no record. Run 14 is the first whole sign-off run of B, described in the B stepping's record. Partial runs of the sign-off command (``--only``) are named by their checks and commit, not numbered.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1, 2
     - 
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - `trial synthesis <01_trial_synthesis.rst>`_
   * - 3
     - 
     - placement, early sign-off failed
     - 
     - 
     - 
     - 
     - 
     - 
     - `first placements <02_placement.rst>`_
   * - 5
     - 
     - placement
     - +0.135
     - 0
     - -0.409 (ideal)
     - 0.0997
     - 
     - 569,246
     - `first placements <02_placement.rst>`_
   * - 6
     - 
     - placement, not timing-driven
     - -1.114
     - -130.42
     - -0.534 (ideal)
     - 0.0990
     - 
     - 
     - `first placements <02_placement.rst>`_
   * - 8
     - 
     - placement
     - +0.186
     - 0
     - -0.378 (ideal)
     - 0.0986
     - 
     - 555,965
     - `first placements <02_placement.rst>`_
   * - 9
     - 
     - clock tree trials, routed
     - 
     - 
     - 
     - 
     - 
     - 
     - `clock tree <03_clock_tree.rst>`_
   * - 10
     - 8eb6abe
     - routed, whole sign-off
     - +1.003
     - 0
     - -0.988 (shift)
     - 0
     - 33
     - 567,970
     - `first sign-off runs <04_first_signoff.rst>`_
   * - 12
     - 69a4191
     - routed, whole sign-off
     - +0.981
     - 0
     - +0.070
     - 0
     - 0
     - 569,290
     - `first sign-off runs <04_first_signoff.rst>`_
   * - 13
     - 
     - routed, whole sign-off, GDS older than the DEF
     - 
     - 
     - 
     - 
     - 
     - 
     - `first sign-off runs <04_first_signoff.rst>`_
   * - 15
     - 22735ce
     - routed, whole sign-off
     - +0.982
     - 0
     - +0.089
     - 0
     - 0
     - 569,820
     - `first sign-off runs <04_first_signoff.rst>`_
   * - 16
     - df9b4be
     - routed, whole sign-off, SIGNOFF PASS
     - +0.982
     - 0
     - +0.089
     - 0
     - 0
     - 569,823
     - `sign-off of A <06_signoff_pass.rst>`_
   * - 17
     - fe5b692
     - B ECO, whole sign-off of B, mutants short
     - +0.983
     - 0
     - +0.089
     - 0
     - 0
     - 569,823
     - `B stepping <07_b_stepping.rst>`_
   * - 18
     - a93c4e7
     - ``make signoff`` from an empty build: A and B routed, both whole sign-off runs SIGNOFF PASS
     - +0.982 (B +0.983)
     - 0
     - +0.089
     - 0
     - 0
     - 569,823
     - `release sign-off <08_release.rst>`_
   * - 19
     - a93c4e7
     - ``make release``: release bars of A and B on run 18's build
     - 
     - 
     - 
     - 
     - 
     - 
     - `release sign-off <08_release.rst>`_
   * - 20
     - d32d015
     - C: whole sign-off run, first; failed only the record, which had no C row yet
     - +0.724
     - 0
     - +0.077
     - 26
     - 0
     - 562,183
     - `C stepping <09_c_stepping.rst>`_
   * - 21
     - 803f34b
     - C: whole sign-off run with ``--record``, SIGNOFF PASS
     - +0.692
     - 0
     - +0.072
     - 15
     - 0
     - 561,967
     - `C stepping <09_c_stepping.rst>`_
   * - 22
     - b541c3d
     - ``make signoff`` of A, B and C from an empty ``build/``: A and B SIGNOFF PASS, their layouts equal to release 1.0; C's run stopped at SIGNOFF ERROR on a pending row's key, C's own checks passed
     - +0.982 (A)
     - 0
     - +0.089 (A)
     - 0 (A), 15 (C)
     - 0
     - 569,823 (A), 561,967 (C)
     - `C stepping <09_c_stepping.rst>`_
   * - 23
     - 3a67d62
     - C: whole sign-off run with ``--record`` on run 22's C build, after the pending row's key was mended
     - 
     - 
     - 
     - 
     - 
     - 
     - `C stepping <09_c_stepping.rst>`_
   * - 24
     - 98e0a6d
     - ``make signoff`` of A, B and C from an empty ``build/``: SIGNOFF PASS for all three, A's and B's layouts equal to release 1.0, every own check passed
     - +0.982 (A), +0.692 (C)
     - 0
     - +0.089 (A), +0.072 (C)
     - 0 (A), 15 (C)
     - 0
     - 569,823 (A), 561,967 (C)
     - `C stepping <09_c_stepping.rst>`_
   * - 25
     - 8737631
     - ``make release`` on run 24's build: SIGNOFF PASS with ``--release`` for A (30 checks), B (31) and C (30), DRC without the extra rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - `C stepping <09_c_stepping.rst>`_
   * - 26
     - 9efaf86
     - ``make signoff`` of A, B and C from an empty ``build/``: SIGNOFF PASS for all three, A's and B's layouts equal to release 1.0 and C's to release 1.1
     - +0.982 (A), +0.692 (C)
     - 0
     - +0.089 (A), +0.072 (C)
     - 0 (A), 15 (C)
     - 0
     - 569,823 (A), 561,967 (C)
     - `C stepping <09_c_stepping.rst>`_
   * - 27
     - 0ebe828
     - D's ECO on run 26's C (matched to release 1.1), D's own checks and D's first whole sign-off run, without ``--record``: 30 checks passed, ``record`` failed for want of a D row
     - +0.693 (D)
     - 0
     - +0.073 (D)
     - 0 (D's ECO route)
     - 0
     - 561,967 (D)
     - `D stepping <10_d_stepping.rst>`_
   * - 28
     - 888d67e
     - ``make signoff`` of A, B, C and D from an empty ``build/``, in a clone at that commit (112 minutes, exit 0): SIGNOFF PASS for all four (``lock`` not applicable in the clone), every layout equal to its release digests, every own check passed
     - +0.982 (A), +0.692 (C), +0.693 (D)
     - 0
     - +0.089 (A), +0.072 (C), +0.073 (D)
     - 0 (A), 15 (C), 0 (D's ECO)
     - 0
     - 569,823 (A), 561,967 (C, D)
     - `D stepping <10_d_stepping.rst>`_
   * - 29
     - 52666e5
     - ``make release`` on run 28's build: SIGNOFF PASS with ``--release`` for A (30 checks), B (31), C (30) and D (31), DRC without the extra rules
     - 
     - 
     - 
     - 
     - 0
     - 
     - `D stepping <10_d_stepping.rst>`_
   * - 30
     - fa45001
     - E from its RTL copy to GDS in run 28's build folder, E's own checks and its first whole sign-off run, without ``--record``: 29 passed, failed only ``record`` (no E row yet); every own check passed; a rebuild in a folder of its own gave the same DEF and GDS (release 1.3's digests)
     - +0.809 (E)
     - 0
     - +0.048 (E)
     - 3 edges of one track (E)
     - 0
     - 643,161 (E)
     - `E stepping <11_e_stepping.rst>`_
   * - 31
     - 926182f
     - ``make signoff`` of A, B, C, D and E from an empty ``build/``, in a clone beside the project's folder (130 minutes, exit 0): SIGNOFF PASS for all five, the lock check among them, every layout equal to its release digests, every own check passed
     - +0.982 (A), +0.692 (C), +0.693 (D), +0.809 (E)
     - 0
     - +0.089 (A), +0.072 (C), +0.073 (D), +0.048 (E)
     - 0 (A), 15 (C), 0 (D's ECO), 3 edges of one track (E)
     - 0
     - 569,823 (A), 561,967 (C, D), 643,161 (E)
     - `E stepping <11_e_stepping.rst>`_
   * - 32
     - 926182f
     - ``make release`` on run 31's build: SIGNOFF PASS with ``--release`` for A (30 checks), B (31), C (30), D (31) and E (30), DRC without the extra rules (92 minutes, exit 0)
     - 
     - 
     - 
     - 
     - 0
     - 
     - `E stepping <11_e_stepping.rst>`_
   * - 33
     - 4047dfa
     - ``make signoff`` of A, B, C, D and E from an empty ``build/``, in a clone beside the project's folder (187 minutes, exit 0): SIGNOFF PASS for all five, every layout equal to its release digests, every own check passed, with power by corner, the late-synchronizer run, the random run at seed 7 and the gate bench on E added (release 1.3.1)
     - +0.982 (A), +0.692 (C), +0.693 (D), +0.809 (E)
     - 0
     - +0.089 (A), +0.072 (C), +0.073 (D), +0.048 (E)
     - 0 (A), 15 (C), 0 (D's ECO), 3 edges of one track (E)
     - 0
     - 569,823 (A), 561,967 (C, D), 643,161 (E)
     - `release 1.3.1 <12_verification.rst>`_
   * - 34
     - 4047dfa
     - ``make release`` on run 33's build: A passed with ``--release`` (30 checks); ended during B's run when the shell that had started it was restarted, after the disk had filled; not counted
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.3.1 <12_verification.rst>`_
   * - 35
     - 4047dfa
     - ``make release`` on run 33's build: SIGNOFF PASS with ``--release`` for ``clutha_htc`` (30 checks), ``clutha_htc_b`` (31), ``clutha_htc_c`` (30), ``clutha_htc_d`` (31), ``clutha_htc_e`` (30), DRC without the extra rules (113 minutes, exit 0)
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release 1.3.1 <12_verification.rst>`_

C's and E's floorplan trials are layouts to global route, recorded in their steppings' records by trial name, not numbered.

The mutant runs are recorded in `mutants <05_mutants.rst>`_, the B stepping in `B stepping <07_b_stepping.rst>`_, the D stepping in `D stepping <10_d_stepping.rst>`_ and the E stepping in `E stepping <11_e_stepping.rst>`_. ``signoff.csv`` holds the main figures of A and B from run 18 and of C from run 21, written by the sign-off command with ``--record``; runs 22 and 24 wrote it again with the same values. D's rows come from run 28, which left the other rows unchanged, and E's from run 31, which left the others unchanged. Run 33 left every row unchanged.

RTL freeze
----------

The RTL has not changed since commit eb14549, and it was frozen after the five whole sign-off runs, which asked for no RTL change. Every routed run above used that RTL. The outline that the 52% starting utilization gives is a die of 2736.96 x 684.18 um (1,872,573 um2) around a core of 2720.64 x 676.62 um (1,840,839 um2). After the freeze an RTL change needs a reason from a report, a review or a failing test.
