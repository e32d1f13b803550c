Release 1.3.1: verification of the crossings, the clock gates and the power
===========================================================================

Release 1.3 left four weaknesses in verification: a false miss of the top bench on E at one seed, a clock gate bench that ran on A's and B's RTL only and had neither the ``scan_en`` rule nor a reset in traffic, crossings that were simulated only at the latency that simulation gives, and power known only at the typical corner. Release 1.3.1 closes them in the benches, the interface note and the scripts. No RTL and no layout changed: every level's final DEF and GDS must still equal releases 1.0 to 1.3.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Verdict
   * - 33
     - 4047dfa
     - ``make signoff`` from an empty ``build/``, in a clone of its own beside the project's folder
     - SIGNOFF PASS for ``clutha_htc`` (29 checks), ``clutha_htc_b`` (30), ``clutha_htc_c`` (29), ``clutha_htc_d`` (30) and ``clutha_htc_e`` (29), the lock check among them (187 minutes, exit 0). Every layout equal to its release digests (1.0 to 1.3), ``runs/signoff.csv`` unchanged by ``--record``. Every own check passed, the new ones among them: power by corner at all five levels, the late-synchronizer run and its catches, the random run at seed 7 on A, B and E and the allowance's catch, and the gate bench on A, B and E with its catches. Coverage and mutants as in release 1.3: A, C and E 27 of 30 and 16 of 20, B and D 26 and 16; lines 99.73% at every level.
   * - 34
     - 4047dfa
     - ``make release`` on run 33's build, in the same clone
     - ended during B's release run: A gave SIGNOFF PASS with ``--release`` (30 checks), and B's run had printed its checks up to ``slack`` when the shell that had started it was restarted, after the machine's disk had filled with old build folders. Not counted; run 35 repeats it.
   * - 35
     - 4047dfa
     - ``make release`` on run 33's build, in the same clone (113 minutes, exit 0)
     - SIGNOFF PASS with ``--release`` for ``clutha_htc`` (30 checks), ``clutha_htc_b`` (31), ``clutha_htc_c`` (30), ``clutha_htc_d`` (31), ``clutha_htc_e`` (30), the lock and the record among them; DRC without the kit's extra rules, which the command leaves out of a release of over 10,000 cells (run 33 ran them on all five: 0 markers)

Before run 33 the sign-off command's bench, coverage and mutants ran on the changed bench at commit c581f69 and its design and bench checks on B, C and D (partial runs, below).

Bench: the false miss at seed 7
-------------------------------

On E's RTL the released bench failed the random run at seed 7:

.. code-block:: text

   test random, seed 7, clk 8.316 ns, pclk phase 34.897 ns
   BENCH FAIL at 84814.897 ns, clk cycle 10199: APB read of counter 10 gives 0115; the last snapshot is FRAMES 6 HITS 85 DROPPED 3 CLUSTERS 6 SATVOTES 0
   BENCH FAIL: 1 misses

Frame 4 opened while a ``HIT_THR`` write (0x25 to 0x50) was crossing, so the model gives two results for it: 278 saturating votes with the old threshold and 277 with the new. The frame's own snapshot showed 277. While frame 5's snapshot crossed, a read of ``SATVOTES`` returned frame 4's 277, which is correct. The bench accepted as the old snapshot only the value built from the frame's first result (278), a value that the frame had already ruled out.

The interface note did not say what a stage sees when it takes a control while a write to it is still crossing. Its Controls paragraph and the table of concurrent requests now say that the stage takes the old or the new value, that the frame's clusters and counters then follow that one value, and that the old value of a read across a snapshot is the counters of the frame before as that frame ran. The bench keeps the frame before's model results beside its old snapshot and, for both snapshots, accepts exactly the results that are still consistent with what the frame has reported. With the fix, seed 7 passes on A (24 frames, 70 clusters), B (70) and E (104).

``make bench-allowance-catches`` shows that the allowance is no wider than the rule: under ``+stray_counter`` the bench gives the first read that only a later result explains the value 279, which neither 278 nor 277 is, and it must fail:

.. code-block:: text

   stray counter value: read of 10 gives 279 in place of 277
   BENCH FAIL at 84814.897 ns, clk cycle 10199: APB read of counter 10 gives 0117; the last snapshot is FRAMES 6 HITS 85 DROPPED 3 CLUSTERS 6 SATVOTES 0

The sign-off command holds at most twelve runs a bench, and every level's list is full (a thirteenth failed its design check with ``13 runs (at most 12)``), so the seed-7 run cannot join the sign-off bench. It runs in the simulator from ``make bench-random`` (seed 7 by default) on A's RTL, which C shares, and on the patched copies of B, which D shares, and E, in A's part of ``make signoff`` and in CI. The sign-off command compiles the bench with another simulator, whose random sequence differs: there the released E bench passed seed 7 (24 frames, 106 clusters), so a seed-7 run in its list would not reach that frame.

Seeds 1 to 20 (``make bench-random SEEDS="1 2 ... 20"`` at commit f12b5ea, in the simulator) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Failed
     - Clusters in 24 frames
   * - A (C's RTL too)
     - 18
     - 9, 12
     - 55 to 88
   * - B (D's RTL too)
     - 18
     - 9, 12
     - 55 to 88, as A
   * - E
     - 20
     - none
     - 76 to 132

Seeds 9 and 12 fail on A and B with the bench before the fix too, on a rule of the run itself, not on a value: the random run must judge a ``CLUSTERS`` read on each of P1, P2 and P3 after some hand-over, and a read counts only where the old and new cluster counts differ.

.. code-block:: text

   random a seed 9: BENCH FAIL at 255571.470 ns, clk cycle 30732: the run judged no CLUSTERS read on P3 after a hand-over
   random a seed 12: BENCH FAIL at 233983.134 ns, clk cycle 28136: the run judged no CLUSTERS read on P1 after a hand-over
                     BENCH FAIL at 233983.134 ns, clk cycle 28136: the run judged no CLUSTERS read on P2 after a hand-over

At these seeds the cluster count differs at only 3 or 4 of about 22 hand-overs, reads are spread over five counters, and a busy bus moves some reads to a later edge. A bench change that preferred a required counter not yet read on a phase cleared neither seed. These stay listed misses of the stimulus, not of the design. In the sign-off command's simulator the same rule fails at other seeds (A: 4, 5, 10, 11, 13, 18, 19, 20; E: 4, 5, 11, 13, 17), read from its compiled bench outside any make target. Seeds 1 and 2, the sign-off list's, pass in both.

Partial sign-off runs on the changed bench (commit c581f69):

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Result
   * - A
     - design, bench, coverage, mutants
     - passed; lines 99.73% (743 of 745), branches 99.59% (245 of 246); mutants 27 of 30 and 16 of 20, survivors 14, 18, 19, 93, 95, 101, 105
   * - E
     - design, bench, coverage, mutants
     - passed; lines 99.73% (750 of 752), branches 99.60% (247 of 248); mutants 27 of 30 and 16 of 20, the same survivors
   * - B, C, D
     - design, bench
     - passed, 16 of 16 items each

Clock gate bench
----------------

The gate bench (``tb/gating/clutha_gating_tb.sv``) now runs on A's RTL and on the patched copies of B and E. It takes the stepping's line count as a parameter and stops when the block keeps another. E runs in E's leg of ``make signoff`` and in CI (``make STEPPING=e e-gating``), A and B in A's part as before. Three rules are new:

- ``scan_en``: the bench enters test mode under both resets, as the interface note requires for a change of ``scan_mode``, and raises ``scan_en`` for two stretches of 64 edges, the first while the clear pass runs (the banks' and the peak finder's enables high) and the second with every enable low. At each edge every gated clock must be high a quarter period after the rising edge of ``clk`` and low in its low phase.
- Held reset: every gate must stop from the fourth ``clk`` edge after ``rst_n`` falls, unless ``scan_en`` is high, since the reset acts within three cycles and the gate closes on the next edge. The bound is tight: with the third edge the released RTL misses at all eight banks and at the peak finder. The specification's clock gating section now states both rules.
- Resets in traffic: ``rst_n`` alone and ``presetn`` alone, each with a frame open, with a peak scan running and with a cluster half sent. After each, a frame with lines and a quiet period follow, and every gate rule keeps checking. The run fails if any count of checked edges is zero or fewer than six resets were checked.

.. list-table:: Gate bench, figures of the logs
   :header-rows: 1

   * - 
     - A
     - B
     - E
   * - edges checked, quiet / peak stopped / refit stopped
     - 1788 / 23278 / 21766
     - as A
     - 1788 / 23423 / 21612
   * - frames handed over, with a line / without / saturating
     - 20 / 3 / 3
     - 20 / 3 / 3
     - 20 / 3 / 6
   * - ``scan_en`` edges; gate edges with the enable low / high
     - 128; 704 / 576
     - as A
     - as A
   * - edges checked with ``rst_n`` held
     - 227
     - 227
     - 227
   * - resets in traffic; most lines in a frame
     - 6; 4 of 4
     - 6; 4 of 4
     - 6; 6 of 6

Each new rule was seen failing on a bad input, in ``make gating-catches`` beside the three gates held open:

- a copy of ``clutha_clock_gate.sv`` with its test enable tied low must miss at all ten gates, and does (``MISS refit gated clock not following clk while scan_en is high at clk edge 19172``);
- ``+stale=peak_scan`` holds the peak finder's scan flag through each ``rst_n`` in traffic, as a register left out of the reset would, and gives 28 misses (``MISS peak edge while rst_n is held, from the fourth clk edge after its fall``).

Weaknesses: the stale flag is caught only while the reset is held, since its scan ends inside the clear pass after release, so no catch shows a fault that appears only after a reset in traffic. The refit edges that B's keep-open term adds, where the cut removes the last hit, are not counted. ``scan_en`` is checked at the 8.316 ns clock, not at the 40 ns shift clock, and the shift itself is checked on the netlists (``make scan-shift``).

Late synchronizer
-----------------

``tb/cdc/clutha_sync.sv`` is a bench-side model of the synchronizer wrapper, with the RTL's name and ports and one stage more, compiled in place of ``rtl/clutha_sync.sv``. It covers the three receiving synchronizers: the control request into ``clk``, and the control acknowledge and the snapshot request into ``pclk``. The reset synchronizers are a module of their own and keep two stages. ``rtl/`` is unchanged.

``make late-sync`` runs every run of the level's bench list on A's RTL and on E's copy with the model and ``+sync_late``. Under that plusarg the bench expects the bounds that hold for a synchronizer one edge slower: reads on P1 to P3 return the old snapshot, a read on P4 either, P5 and later the new one, and the flag's clear order moves one edge with the counters' edge. Probes bound into the crossing block measure the hand-over to the counters' edge and each control write to the core's copy against 300 ns, and on E the edge on which the flag sets. The interface note's Counters, Controls and saturation flag paragraphs now state the bounds for a synchronizer one edge slower: the counters change on P5, a read on P4 may return either snapshot, the snapshot lands at most 208.3 ns after the hand-over, a control at most 193.3 ns after its write, and a clear on P5 leaves either value of the flag.

.. list-table:: Late synchronizer, A and E (every run passed; every snapshot landed on P5)
   :header-rows: 1

   * - Run
     - Hand-overs judged, A / E
     - P4 reads old, A / E
     - P5 and later new, A / E
     - Hand-over to counters (ns), A
     - Control write to core (ns), A
   * - random, seed 1
     - 23 / 23
     - 7 / 8
     - 61 / 65
     - 169.7 to 208.0
     - 69.2 to 152.6
   * - random, seed 2
     - 22 / 22
     - 8 / 8
     - 56 / 58
     - 172.4 to 204.8
     - 65.4 to 152.7
   * - frames
     - 23 / 23
     - 8 / 8
     - 92 / 92
     - 169.1 to 205.5
     - 152.6
   * - peaks
     - 40 / 50
     - 13 / 17
     - 68 / 82
     - 171.7 to 208.1
     - 65.9 to 72.5

- The largest hand-over to counters' edge over all runs was 208.3 ns (E), equal to the derived bound, 91.7 ns inside 300 ns. The longest control latency in the bench list was 152.7 ns; the derived worst case, a write that waits for the acknowledge of the send before it, is 193.3 ns, and the random run at seed 9 on A reached 193.0 ns.
- On E the flag set exactly one edge after the counters' edge in every case (P6; 41 sets in the apb run). A clear on P3, P4 and P5 left it set and one on P6 cleared it.
- With the released two-stage wrapper and the same probes the counters always changed on P4 (128.4 to 168.3 ns) and the flag on P5, so the two sides of each "either" case are both exercised between the two wrappers. No P4 read returned the new snapshot with the late model.

``make late-sync-catches`` runs the model where the bench must fail: without ``+sync_late``, expecting the simulated edge, the bench fails on A and on E with ``FRAMES read with its setup phase ending on P4 after frame 1 was handed over gives 1; the new snapshot holds 2, the old one 1``; with four stages under ``+sync_late`` on a read on P5 (A and E) and on E's clear on P6 (``STATUS reads 0001 after a clear with its setup phase ending on P6``); with nine stages the probes report both 300 ns bounds broken (``MISS crossing ... had not reached the counters by P9``, ``a control written at 408.690 ns had not reached the core after 360.0 ns``).

Not run: the late model on B, C and D; the reset synchronizers; an extra metastable edge on top of the late model (counters on P6); seeds above 10 with the late model. The flag probe reports and checks nothing; the bench's flag order checks the rule. The probes read internal signals, so they run on RTL only.

Power by corner
---------------

``make power-corners`` (``b-power-corners`` and ``STEPPING=c d-power-corners`` for B and D) reads each level's routed DEF with the Liberty of the slow and fast corners, the SRAMs' among them, the parasitics of our own extraction at that corner and the workload activity of the level's own sign-off run, and reports power by group. It runs in each leg of ``make signoff`` after the level's sign-off run, whose typical figure it cites from that run's report. The script stops on a pin of the design without activity, on a driver with loads but without parasitics and on a macro view without power data. ``make power-corners-catches`` fails as it must on a missing SPEF, on an activity file without the vote unit (2,382 pins without an entry), on a corner log without its clock group and on a figure that is not a number. The table is in the integration notes (Power, Power by corner).

.. list-table:: Total power in mW, run 33 (groups in the integration notes)
   :header-rows: 1

   * - Level
     - Slow, 1.08 V, 125 C
     - Typical, 1.20 V, 25 C (sign-off)
     - Fast, 1.32 V, -40 C
   * - A
     - 52.43
     - 63.80
     - 79.49
   * - B
     - 52.44
     - 63.82
     - 79.52
   * - C
     - 51.86
     - 63.13
     - 78.67
   * - D
     - 51.90
     - 63.17
     - 78.71
   * - E
     - 53.50
     - 65.14
     - 81.13

- The fast corner is the worst case at every level, and E's 81.1 mW the largest.
- Both SRAM views carry internal power and leakage at all three corners, so no figure is an estimate. The fast figures use the SRAMs' -55 C view, the nearest to -40 C.
- The script ran once at the typical corner with our own typical parasitics, as a check of the method, and agreed with the sign-off figure within 0.03% at every level (A 63.82 against 63.80 mW). The router's own power report gave 57.68 mW there, about 2 uW less internal power per register, so the script runs in OpenROAD (tools/README.rst).
- Each level's clock trunk holds one ``sg13g2_buf_16`` whose output drives nothing (``clk_split_2_1_2``, in E ``clk_split_2_1_1``), about 17 uW. The released layouts keep it.

Not run or open
---------------

- The seed-7 run is outside the sign-off bench, which is full; it runs in the simulator only.
- Seeds 9 and 12 fail on A and B on the random run's own coverage rule (above).
- The late synchronizer was not run on B, C or D, nor on the reset synchronizers, nor with a further metastable edge on top of it, nor above seed 10.
- The gate bench does not count the refit edges of B's keep-open term, and checks ``scan_en`` at the functional clock only.
- Power: the activity comes from a simulation without cell delays, so glitch power is left out at every corner, and the parasitics are the nominal rules scaled by corner.
