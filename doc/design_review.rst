Design review
=============

The plan was reviewed before design work by reviewers who had only the statement of work and the plan. They worked concrete cases through it and reported faults that they could show. Each fault below was fixed in the plan, and each names the test or run that covers it. Later rows come from a second reading of the plan. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``clu_ready`` registered at its pin. Beat 0 is offered in cycle n with ready low before n and high in n and n+1. The output register still sees ready low at edge n+1, so beat 0 is sent twice, or ``clu_valid`` is withdrawn before the beat is taken.
     - serious
     - ``clu_ready`` drives the output register's load enable directly, inside a 4.37 ns budget.
     - Testbench runs ``random`` (two seeds) with random ``clu_ready`` and a valid/ready checker on both streams.
   * - R2
     - ``clu_ready`` held low from frame 0's first beat. Frame 1's scan starts after refit 0 took its lines, and list 1 then overwrites the lines and sums of frame 0's unsent clusters. After such a stall, frame N+2 can also write the hit store that refit N still reads.
     - serious
     - Scan N+1 starts only after frame N's last beat is taken, or N had no line. The refit takes its hit store select at the hand-over.
     - Testbench run ``stall``: ``clu_ready`` low across two frames, then frames back to back, every cluster checked.
   * - R3
     - Peak threshold and spare written and crossed, then ``rst_n`` alone pulsed for 200 ns. The crossing halves reset, nothing is sent again, and the core runs on reset values while APB reads the programmed ones. A write taken during ``rst_n`` never crosses. ``presetn`` alone gives the mirror case.
     - serious
     - When either reset ends, the ``pclk`` half sends the whole control set again. The APB port stays open during ``rst_n``.
     - Testbench runs ``reset_core`` and ``reset_apb``: each reset alone at minimum length in mid-traffic, the first frame checked against the programmed or reset controls, and an access in the first cycle after the reset.
   * - R4
     - Cut changed from 0 to 20 during frame N. The refit of N overlaps the input of N+1, whose opening would apply the new cut part-way through refit N. The B stepping could not mend this within 30 gates.
     - serious
     - Each stage takes its controls when it takes its frame. The refit keeps its own 8-bit cut copy in A.
     - Testbench run ``controls``: controls written during a frame's input and during its refit, each frame checked against one control set.
   * - R5
     - B distance cut placed after the ``d_min`` register. A ripple 8-bit compare is about 2.9 to 4.4 ns at the slow corner, against a 1.5 ns reserve, and B may not add or resize cells.
     - serious
     - A registers the accumulate enable one stage after ``d_min``. B's compare drives that register's D input, which keeps at least 4.5 ns of slack in A, with spares beside it.
     - Run: routed A timing of the ``d_min`` to accumulate-enable paths, then B sign-off.
   * - R6
     - B saturation flag counted gate by gate came to 27 to 32 gates against 30, because A's status reads zero and no decode survives synthesis. A snapshot sent again without a new frame would set the flag again after software cleared it.
     - serious
     - A keeps the status read select and write strobe. The snapshot is sent exactly once per frame. NOR4 and NAND4 join the spares. A set wins over a clear on the same edge.
     - Run: the ECO script's gate count per change. B testbench: saturating frame, clear, no second set without a new saturating frame, set and clear on one edge.
   * - R7
     - ``presetn`` alone falls inside the setup window of the ``clk`` edge at which a frame opening takes controls from the crossing half that ``presetn`` resets, so the frame can take mixed or metastable bits.
     - minor
     - The other domain's reset reaches each crossing half through a two-stage synchronizer, its assertion too, inside the 200 ns minimum.
     - Testbench run ``reset_min``: resets at minimum length, alone and together, at random offsets and in each cycle of a crossing transfer.
   * - R8
     - Tie rule by scan order. With angles 1, 2 and 3 equal at one offset, angle 2 loses to both and angles 1 and 3 become two candidates, so one shower takes two list entries. Saturation makes such ties common.
     - minor
     - Equal values are ordered by bin index (offset, then angle), a strict total order.
     - Testbench run ``peaks``: a plateau of three equal angles gives one candidate; a saturated ridge.
   * - R9
     - Clock insertion under 2.0 ns cannot be reached from the west pin to the east wing, which needs about eight stages (2.1 to 2.3 ns at the slow corner).
     - minor
     - Target 2.5 ns at the slow corner.
     - Run: our skew and insertion script on the first routed database.
   * - R10
     - The tool's utilization counts the macros, so for the planned core it reads 73% and a check on it would contradict the 52% target.
     - minor
     - Starting utilization is defined as cell area over the core less the macros. The floorplan check reports both figures and judges that one.
     - Run: the floorplan check in CI.
   * - R11
     - The cluster stream carried no frame identity. Frame 1 gives two clusters, frame 2 none and frame 3 one. If ``clu_last`` ends a frame, frame 2 is silent and frame 3's cluster is taken as frame 2's. Output overlaps the next frame's input and can stall, so timing does not tell.
     - serious
     - ``clu_last`` marks the fourth beat of every cluster, and every record carries a 16-bit frame number counted from the frames opened.
     - Testbench runs: every record's frame number checked against the model; run ``peaks`` has a frame with no line, which leaves a gap in the numbers.
   * - R12
     - The counter snapshot left after the vote drain, before the scan had found any line. After one frame of four clusters and no more input, ``CLUSTERS`` reads zero for good, and in steady traffic it lags a frame. A second snapshot would break the B saturation flag.
     - serious
     - The single snapshot is sent at the hand-over, with the cluster count from the copied list and the frame's other counts held until then.
     - Testbench runs ``workload`` and ``peaks``: counters read after frames, including a single frame followed by no input.
   * - C1
     - C stepping. At the largest die under the goal (169 rows, about 778,100 um2 outside the macros), A's scan-replaced cells start at 65.1% and A's final cell area ends at 73.2%, over A's own 70% ceiling. The cells may grow by about 38,200 um2 against A's 63,400, of which the spares take 10,700. A's placement density (0.60) lies below the new starting density.
     - serious
     - The outline is derived from the final cell area with an area budget by source against A. C sets its own ceiling from its global-route congestion, with the reason, and a placement density above the starting one.
     - Run: the C stepping's record (area budget by source, floorplan trials); the floorplan check judges the budget's fill and the density; the final check holds C's 73% ceiling.
   * - C2
     - C stepping. Trials ranked on the placer's overflow, which read 0.0997, 0.0990 and 0.0986 in A's runs 5, 6 and 8 whatever the setting, and on ideal-clock WNS that leaves out the SRAM clocks' 0.44 to 0.54 ns lead, so the hit store read looks about 0.5 ns worse in every trial.
     - serious
     - Trials are judged on the global router's overflow by layer and a congestion map, and on WNS with the SRAM clock lead modelled, each against A's figure at the same stage.
     - Run: ``make trial-report`` (A) and ``make STEPPING=c c-trial`` for each trial, in the C stepping's record.
   * - C3
     - C stepping. A and C read the same RTL; a change for C moves A's layout, and B's frozen start and base-layer XOR then refer to another A while the record check (2% a figure) still passes.
     - serious
     - The RTL is locked with the testbench. Digests of release 1.0's A and B final DEF and GDS are committed, and ``make signoff`` fails on a difference.
     - Run: ``make release-layouts`` in ``make signoff``, and ``make release-layouts-catches``, which sees it fail on a moved cell and a moved point.
   * - C4
     - C stepping. ``make ci`` took 16.5 minutes at release 1.0; a serial C leg through placement adds about 8 to 10 minutes, past the 20-minute aim.
     - minor
     - C's CI leg runs beside A's in its own build folder, and the README gives the measured CI time.
     - Run: ``make ci`` on a clean clone, its time in the README.
   * - C5
     - C stepping. C signed off by a separate run outside ``make signoff`` could come from a stale or edited build that no clean run reproduces.
     - serious
     - ``make signoff`` runs C as a third leg (``make STEPPING=c c-signoff``) with its own clean build folder.
     - Run: one clean ``make signoff`` with SIGNOFF PASS for A, B and C (C stepping record).
   * - D1
     - D stepping. ``make signoff`` joins its legs with ``|| status=1``. A C rebuilt with one cell moved by a site fails its release comparison, yet a D leg would still run on that C: the frozen start, the base-layer XOR and the LEF comparison all refer to the same moved C and pass, and ``--record`` writes a D row as passed, while D's base layers differ from C's wafers.
     - minor
     - C's release comparison writes a stamp with the digests of the files it read, on a pass only. D's change needs the stamp and checks that it still names C's final DEF and GDS. Release 1.2's digests come from a build in which C matched.
     - Run: ``make STEPPING=c d-refuses-moved-c`` (a C with one cell moved gets no stamp and no D), in D's leg of ``make signoff``; run 28, the clean ``make signoff`` with C matched and D signed off (D stepping record).
   * - D2
     - D stepping. A D configuration copied from B's carries A's supply feed points: 57 of the 108 points of each rail lie outside C's 2585.28 x 646.38 um die, so the IR check could not place them.
     - minor
     - D's ``[power]`` takes C's points (``make STEPPING=c power-sources``); ``[files]`` and ``[frozen]`` point at D's own folder and C's final DEF.
     - Run: D's whole sign-off, IR item: 0.127% at C's 102 points of each rail (runs 27 and 28).
   * - D3
     - D stepping. CI ran the early sign-off on A and C only; a fault in B's or D's configuration first showed in ``make signoff``.
     - minor
     - CI runs the early sign-off of B and D on the change wired into A's and C's placed databases (``make b-early``, ``make STEPPING=c d-early``), and D's design description check.
     - Run: ``make ci`` on a clean clone, its time in the README.
   * - D4
     - D stepping. The ECO's incremental global route printed no overflow, and the cut's nets could cross the east corner of ``hits1``, where C's global route left 15 tracks of overflow; D's record would hold no figure.
     - minor
     - The ECO prints its global route's congestion by layer, and ``make STEPPING=c d-route-window`` reads where the changed nets run near that corner. A figure over 0 would stand in ``signoff/pending`` as a D row.
     - Run: D's ECO log: 0 tracks on every layer; none of the 89 changed nets comes within the window around the corner (D stepping record).
   * - D5
     - D stepping. B used 4.74 ns of A's 7.305 ns on the cut path, more than the 4.5 ns that the own check kept (R5): a C that met the check with 4.6 ns would have left D about 0.14 ns short.
     - minor
     - The bar becomes B's use plus 0.25 ns, 5.0 ns, for A and C alike. On the layouts built, D then used 5.654 ns of C's 7.306 ns, more than the new bar: in C the ``d_min`` registers lie about 800 um from the accumulate enable, and the bar, a slack at the enable, does not see where the cut's inputs lie. D meets with 1.652 ns; the weakness of the bar is listed in the README.
     - Run: the final check of A and C in ``make signoff``, which fails as it must with a 5.7 ns clock (4.689 and 4.690 ns, which 4.5 ns passed); ``make STEPPING=c d-timing`` for D's cut path.
   * - E1
     - E stepping. A's final check keeps 5.0 ns of slack at ``u_refit.accumulate_q`` for a metal-only cut, and its catch on a 5.7 ns clock expects 4.5 to 5.0 ns there. In E the cut is in the RTL, so both fail on every E layout.
     - serious
     - E's settings leave the kept margin out, with the reason that the cut is in E's RTL and timed by sign-off; the final check prints the slack as a note, and the 5.7 ns catch runs for A and C only.
     - Run: E's final check in ``make signoff`` (run 31): the note reads 5.212 ns, and every other final target is met.
   * - E2
     - E stepping. ``NUM_PEAKS`` is a literal in ``rtl/clutha_htc.sv`` and the cut and flag exist only in B's patch, so a define could change neither, and synthesis passes no defines: simulation could run K = 6 while synthesis builds K = 4.
     - minor
     - E's RTL is a copy: B's patch, then a patch that makes K = 6 the top's default. Synthesis, equivalence and sign-off all read that copy, and ``rtl/`` stays as released.
     - Run: ``make STEPPING=e e-equiv`` (proved) and ``e-equiv-catches`` (a difference against K = 6 without B's patch); A's layout equal to release 1.0 in the same ``make signoff`` (run 31).
   * - E3
     - E stepping. The plan's list of paths that K lengthens left out the refit's line-offset select (``u_refit.hit_x_q`` to ``u_refit.line_offset_q``), A's worst logic path at placement in run 8, where each offset bit drives six 16:1 muxes instead of four.
     - minor
     - The line-offset select heads the list, with the nearest-line select and the list merge; each is reported at placement and after routing beside A's figure (``make timing-place``, ``make timing-final``).
     - Run: E's placement and routed timing beside A's (E stepping record).
   * - E4
     - E stepping. The plan carried C's 73% ceiling on final utilization onto A's floorplan, where A's guard is 70%; an E at 71 to 73% would pass the plan with no routing trial behind it. E's starting density also lies above A's placement density of 0.60.
     - minor
     - E keeps A's 70% guard, and its placement density (0.70) lies above its starting utilization and the placer's least feasible density.
     - Run: E's final utilization check (66.06%) and its floorplan trials at global route (E stepping record).
   * - E5
     - E stepping. CI ran the source checks in series; E's bench, coverage and mutants after A's would take the run past the 20-minute aim.
     - minor
     - E's source checks run beside A's from the start, and its layout through placement with its early sign-off run beside C's.
     - Run: ``make ci`` on a clean clone, its time in the README.

