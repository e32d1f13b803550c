# Clutha-HTC

Clutha-HTC is the Hough-transform shower clusterer of one calorimeter sector of the trigger ASIC. Hits of a time frame vote into sixteen angles of 256 offsets, a peak finder keeps the four strongest lines, and a second pass assigns every hit to its nearest line and sends one cluster of energy-weighted moments per line. It is one flat block in IHP SG13G2 at 120.24 MHz, with eight two-port accumulator banks and two hit stores as SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed A stepping of run 16, commit df9b4be, whose layout run 18 rebuilt unchanged. The north row holds banks 0 and 1, the hit stores and banks 2 and 3, the south row banks 4 to 7, and the logic fills the channel between them.

![Routed layout of the C stepping](doc/layout_c.png)

The second picture is the routed C stepping of run 21, commit 803f34b: A's RTL on a die 10.8% smaller. Each row holds five macros (north: bank 0, both hit stores, banks 1 and 2; south: banks 3 to 7), and the two openings stand one above the other near the middle, where the ingress, peak finder, refit and output share one column between the hit pins and the cluster pins.

![The D stepping's change on C](doc/layout_d_eco.png)

The third picture is the D stepping's metal change on C, from the D layout of run 27 (commit 0ebe828, release 1.2's digests): the nets that the change rewired, drawn over C's cells with every other wire hidden, from x = 100 to 1650 um. The cut registers stand at the left by the register file, the spares that the cut took lie around the refit's accumulate enable in the channel under the hit stores, and the `d_min` registers at the foot of the central column at the lower right (`make STEPPING=c d-picture`).

![Routed layout of the E stepping](doc/layout_e.png)

The fourth picture is the routed E stepping of run 30, commit fa45001 (release 1.3's digests): six lines a frame on A's outline, pins and macro rows. The logic that six lines add, the refit's sums and the peak finder's list, fills the centre around the north opening more densely than in A.

## Targets and results

Every figure below is from run 18 in `runs/index.rst`: `make signoff` at commit a93c4e7, from an empty `build/`, with both whole sign-off runs and our own checks on the same databases (`runs/08_release.rst`). Figures of A unless B is named.

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 0.25 ns uncertainty, 5% OCV | 8.316 ns, slack >= 0 | setup slack +0.982 ns (B +0.983 ns) | sign-off, run 18 |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.089 ns (B +0.089 ns) | sign-off, run 18 |
| APB clock, asynchronous | 40 ns | met in both modes | sign-off, run 18 |
| modes | functional and scan shift at 25 MHz | both timed at slow, typical and fast corners (42 of 42 items) | sign-off, run 18 |
| port budgets | hit 3.3 ns, cluster 3.7 ns, west 16 ns | hit, cluster, APB and scan constrained as stated, met; the resets, asynchronous, have 0 ns of external delay and 8.0 ns from the pin to the first synchronizer stage, met | sign-off (sdc, slack), run 18 |
| throughput | a 512-hit frame every 1,600 cycles, a hit every 2 | 1,551 cycles, 2 cycles | testbench `workload` run, run 18 |
| cells | about 32,000 placed (estimate) | 33,445 placed, 26,867 synthesized, K = 4 | sign-off, run 18 |
| outline | 4:1, die at most 1,872,600 um2 | die 2736.96 x 684.18 um (1,872,573 um2), 4.000:1 | sign-off goal and own check, run 18 |
| starting utilization | 52% | 52.02% (74.62% counting the macros) | floorplan, run 18 |
| final utilization | | 58.53% (78.07% counting the macros) | own check, run 18 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | sign-off (routing, grid), run 18 |
| static IR drop | 2% per rail | 0.115% (1.38 mV) at 63.8 mW, typical corner | sign-off, run 18 |
| spare cells | 2 to 3% of cell area | 2.29% | own check, run 18 |
| clock skew and insertion (our targets, slow corner) | under 250 ps and 2.5 ns | 125 ps and 1.611 ns on `clk` | own check, run 18 |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean, A and B | sign-off, run 18 |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.73% of lines, 99.59% of branches; mutants 27 of 30 and 16 of 20 (B 26 and 16) | sign-off, run 18 |
| slack kept for the B cut (review R5, D5) | 4.5 ns, 5.0 ns since release 1.2 | 7.305 ns in A, 2.565 ns left in B | own check, run 18 |
| B gates per change | at most 30 spare gates | 22 (cut), 13 (flag) | ECO script, run 18 |
| B base layers | no difference from A below Metal1 | no difference in 10 layers; B changes Metal2 to Metal5 and Via1 to Via4 | own XOR, run 18 |
| B abstract | equal to A's | equal | own LEF comparison, run 18 |
| B netlist equal to the RTL with both changes | proved | proved | equivalence checker, run 18 |
| B placement, clock tree, pins, outline | unchanged | 0 changes in 6 items | sign-off (frozen), run 18 |

## Status

- **Releases:** A and B are released in 1.0 and unchanged; C is release 1.1, D release 1.2 and E release 1.3 (below). `make signoff` checks that A and B still rebuild to release 1.0's layouts, C to release 1.1's, D to release 1.2's and E to release 1.3's.

- **A stepping: signed off.** Run 18 gave `SIGNOFF PASS` for `clutha_htc` (29 checks passed, the outline goal among them), and our own checks passed on the same database: clock skew and insertion, final utilization, spares and outline, scan shift through all eight chains and the four-state reset run of the final netlist, the clock gate bench, and the views against the routed timing, each with its run on a bad input. The RTL is frozen (unchanged since commit eb14549).
- **B stepping: signed off.** Run 18 gave `SIGNOFF PASS` for `clutha_htc_b` (30 checks passed). The new counter edge checks caught the mutants that had kept B at 25 of 30. B's own checks passed: spare gates per change, base-layer XOR, LEF comparison and equivalence.
- **C and D steppings:** C is signed off (release 1.1) and D, the B change on C, too (release 1.2); see their sections below.
- **E stepping:** six lines a frame with the B change in its RTL, a drop-in for A, signed off in release 1.3 (below).
- **Release bars:** run 19 (`make release`) gave `SIGNOFF PASS` for both steppings, and run 25 (`make release` at commit 8737631, on run 24's build) again for A (30 checks) and B (31 checks), and for C (30 checks). Run 29 (`make release` at commit 52666e5, on run 28's build) gave it for all four: A (30), B (31), C (30) and D (31), and run 32 (`make release` at commit 926182f, on run 31's build) for all five, E (30) among them. Run 35 (`make release` at commit 4047dfa, on run 33's build) gave it again for all five, release 1.3.1.
- **Documents after release 1.3.1:** the interface note, the specification and the integration notes now state when a reset acts (both clocks running) and its bounds in each domain, the edges on which a register read and write act, the first frame number, the receiver's rule after a cluster cut short by `rst_n`, the window after `presetn` rises in which a snapshot may be lost or land as late as the sixth `pclk` edge (corrected at 7143cf7), the resets' own port budget, and two corrected sums; no RTL, constraint or layout changed, so every figure here stands. The docutils parser still reports an undefined substitution where the interface note (the offset formula and the distance d_j) and the specification write an absolute value such as `|C_k|` in running text; it affects rendering only and is not changed.
- **Open items of A and B:** none. Of C: the global-route overflow (release 1.1). Of D: none in `signoff/pending`; the cut margin's bar does not bound a change's use on a new layout (release 1.2). Of E: the global-route overflow of 3 single tracks (release 1.3). The bench's false miss at seed 7 is fixed (release 1.3.1). Of the benches: the random run fails its own `CLUSTERS` read rule at seeds 9 and 12 on A and B, seeds that sign-off does not run (release 1.3.1).
- **Not checked:** metal density against the kit's rules (the block has no fill, which is left to the chip; `make density` gives its own figures), glitch power, the inside of the SRAM macros in DRC and LVS. The extraction rules are nominal only, and the slow and fast corners scale their capacitance by 1.12 and 0.88. 235 of 15,696 compare points of A's RTL check (232 of 15,798 of B's, 238 of 15,696 of C's, 231 of 15,798 of D's, 264 of 17,556 of E's) rest on random cycles, not on a proof; a try with more proof time did not close them (`runs/08_release.rst`). Mutants 14, 18 and 19 (clock gates held open) survive the sign-off bench, since no port shows them, and are caught only by our gate bench; 93, 95, 101 and 105 survive in control logic (`runs/05_mutants.rst`). The counters' edge is checked as simulation gives it (P4) in the sign-off bench, and with every synchronizer one edge slower (P5) in `make late-sync` on A's and E's RTL, not on B, C or D and not for the reset synchronizers. Power at the slow and fast corners rests on the activity of a simulation without delays, so glitch power is left out there too.
- **CI** (`make ci`) passed on a clean clone of commit 6b3cd64 (the corrected snapshot window after `presetn` rises) with an empty HOME: `ci: 38 passed, 0 failed` in 22.2 minutes, over the 20 minutes aimed at. Before that it passed on a clean clone of commit 0ee306f (the document corrections after release 1.3.1) with an empty HOME: `ci: 38 passed, 0 failed` in 24.6 minutes, on a machine whose cache was empty, over the 20 minutes aimed at. Before that it passed on a clean clone of commit f29f8f6 with an empty HOME: `ci: 38 passed, 0 failed` in 21.3 minutes (1,280 s) with the machine to itself, a little over the 20 minutes aimed at. The layouts through placement start only after the source steps in the foreground, and ended last (18:50, against 18:45 for E's sources leg). Release 1.3.1 added six steps: E's copies made once before the legs, the random run at seed 7 on A, B and E, the allowance's catch, the late-synchronizer run and its catches, and the gate bench on E in E's sources leg. Two earlier clean-clone runs of this release failed and are not counted: at f5a67ee the sign-off command's mutant run of A could not start one bench run (`Text file busy`, a tool error, while E's passed beside it), and at 9e97618 the machine's disk filled with old build folders. Release 1.3's CI passed 32 steps in 17.8 minutes on a clean clone of 6cddb72.

## Release 1.0

Release 1.0 gives the figures of run 18, `make signoff` at commit a93c4e7 from an empty `build/`. Later commits change only documents, records and the report script `scripts/worst_paths.py`, none of which the build reads.

- **A (`clutha_htc`)**: `SIGNOFF PASS` in run 18 (29 checks) and in run 19 with `--release` (30 checks, the record among them).
- **B (`clutha_htc_b`)**: `SIGNOFF PASS` in run 18 (30 checks) and in run 19 with `--release` (31 checks).
- The release runs read the top-level testbench alone; B's unit bench of the flag does not count there, and the flag's order rule is checked in the top-level bench's `apb` run. They ran DRC without the kit's extra rules, as the sign-off command does for a release of over 10,000 cells; run 18 ran them and found 0 markers.
- **Hand-off views**: `make views` writes A's GDS, LEF, functional and shift Liberty at the slow, typical and fast corners, netlist, SPEF at the three corners and SDC by mode into `build/flow/views/`, and `make b-views` the same set of B into `build/eco/views/`. B's LEF equals A's. `doc/integration.rst` describes both.
- **CI**: `make ci` passed on a clean clone of commit 32dabe1 with an empty HOME, 12 steps in 16.5 minutes while the release runs shared the machine (`ci: 12 passed, 0 failed`).

## Release 1.1: the C stepping

C (`clutha_htc_c`) is the area-recovery respin: A's RTL, clocks, modes, port budgets, layers, grid, spares and test on a 4:1 die of at most 1,685,000 um2. Its settings are `flow/settings_c.tcl`, its build `build/flow_c` (`make STEPPING=c ...`), its record `runs/09_c_stepping.rst`, and its plan the specification's Floorplan section (C stepping).

| Target | Required | C | A (run 18) | Source |
|---|---|---|---|---|
| die | 4:1, at most 1,685,000 um2 | 2585.28 x 646.38 um, 1,671,073 um2, 4.000:1 | 1,872,573 um2 | sign-off goal and own check, run 21 |
| setup, slow corner | slack >= 0 | +0.692 ns | +0.982 ns | sign-off, run 21 |
| hold, fast corner | slack >= 0 | +0.072 ns | +0.089 ns | sign-off, run 21 |
| cells | | 32,519 placed, 561,967 um2 | 33,445, 569,823 um2 | sign-off, run 21 |
| starting / final utilization | C's own ceiling 73% | 65.34% / 72.51% | 52.02% / 58.53% | own checks, commit 803f34b |
| static IR drop | 2% per rail | 0.127% (1.53 mV) at 63.1 mW | 0.115% at 63.8 mW | sign-off, run 21 |
| spares | 2 to 3% | 2.33% | 2.29% | own check, commit 803f34b |
| clock skew and insertion, slow | under 250 ps and 2.5 ns | 177 ps and 1.655 ns | 125 ps and 1.611 ns | own check, commit 803f34b |
| slack kept for the B cut | 4.5 ns | 7.306 ns | 7.305 ns | own check, commit 803f34b |
| global-route overflow | 0 | 15 tracks, all on edges with free tracks (open) | 0 | router, commit 803f34b |
| DRC with extra rules, LVS | clean | 0 markers, LVS clean, router violations 0 | clean | sign-off, run 21 |
| throughput | 1,600 and 2 cycles | 1,551 and 2 | 1,551 and 2 | testbench, run 21 |

- **Verdict:** run 24, `make signoff` at commit 98e0a6d from an empty `build/` (84 minutes, exit 0), gave `SIGNOFF PASS` for `clutha_htc` (29 checks), `clutha_htc_b` (30 checks) and `clutha_htc_c` (29 checks, the outline goal met) in one pass, with A's and B's final DEF and GDS equal to release 1.0's digests and every own check of the three passing. It rebuilt C's final DEF unchanged from run 21 (commit 803f34b), whose reports give the figures in the table; the own checks read the same figures again in run 24.
- **Release bar:** run 25, `make release` at commit 8737631 on run 24's build, gave `SIGNOFF PASS clutha_htc_c` with `--release` (30 checks, the record among them), beside A (30) and B (31). As for release 1.0, the release runs ran DRC without the kit's extra rules, which the sign-off command leaves out of a release of over 10,000 cells; run 24 ran them on all three layouts with 0 markers.
- **Repeated:** run 26, `make signoff` at commit 9efaf86 from an empty `build/` (82 minutes, exit 0), gave the same three verdicts and the same figures, with C's layout now compared with release 1.1's digests too (0 misses).
- **Earlier runs:** run 21 (commit 803f34b) was C's first `SIGNOFF PASS`. Run 22 (commit b541c3d), the first clean `make signoff` with C's leg, passed A and B but stopped C's sign-off run at `SIGNOFF ERROR`: `signoff/pending` keyed the open global-route item under C's name, which the command refuses for a key that names none of its checks. The key was mended (commit 3a67d62) and run 23 passed C on run 22's build.
- **RTL check of C:** 238 of 15,696 compare points rest on 20,000 random cycles, not on a proof (A: 235), in the peak finder's ranking, the vote's source addresses and the refit's registers (run 24).
- **Own checks of C** at commit 803f34b, repeated in run 24 at commit 98e0a6d: floorplan (budget, density, outline, macros, pins, scan chains, spares), skew and insertion, final utilization under C's 73% ceiling, spares, B cut slack, scan shift through all eight chains and the four-state reset run of C's final netlist, the views against routed timing with their runs on bad views.
- **Area:** the outline comes from the final cell area (562,000 um2 at 72.5%), with a budget by source against A; C shares the SRAMs' tie cells (9,986 to 2,344 um2) and its tree is smaller. The die could shrink by a few rows more before the macro rows bind, but the channel already crowds at the central column's corner; the goal was met with 13,927 um2 to spare.
- **Open item:** zero global-route overflow. Three arrangements and four cause trials left 15 tracks at the east corner of the hit store `hits1`, where the column meets the 199 um channel (`signoff/pending`). The detailed route is clean.
- **CI:** 19 steps, C's leg among them, in 15.6 minutes on a clean clone of commit 9efaf86 at release 1.1; now 23 steps (Status).
- **Released layout:** `runs/release_1.1.sha256` holds the digests of C's final DEF and GDS (GDS without its dates), which runs 21, 22 and 24 rebuilt identically; C's leg of `make signoff` compares its rebuild with them and shows the comparison failing on a cell moved by a site and a GDS point moved by a unit. The comparison came after run 24 (commit c713194); run 26, `make signoff` at commit 9efaf86 from an empty `build/`, ran it with 0 misses, and its catch run failed on both files as it must.
- **Views:** `make STEPPING=c views` writes C's GDS, LEF, Liberty by corner and mode, netlist, SPEF and SDC into `build/flow_c/views/`; `doc/integration.rst` has a C section.

## Release 1.2: the D stepping

D (`clutha_htc_d`) is the B change, the distance cut and the saturation flag, laid on C's routed database as a metal-only change, for a chip that has taped out C: B's RTL and bench patches, B's gate list and the same ECO script with C as its base (`make STEPPING=c d ...`, build `build/eco_d`, configuration `signoff/clutha_htc_d.toml`, record `runs/10_d_stepping.rst`, plan in the specification's D stepping section).

| Target | Required | D | B (on A) | Source |
|---|---|---|---|---|
| spare gates per change | at most 30, spares placed in C | 22 (cut), 13 (flag) | 22, 13 | ECO log, run 27 |
| instances added, moved, resized; clock tree, pins, outline | none, unchanged | 0 changes in 6 frozen items, 94 nets rerouted | the same | sign-off (frozen), run 27 |
| layers below Metal1 | no difference from C | none in 10 layers | none | own XOR, run 27 |
| masks | | Metal2 to Metal5, Via1 to Via4 | the same | own mask list, run 27 |
| abstract | equal to C's | equal | equal to A's | own LEF comparison, run 27 |
| netlist equal to the RTL with both changes | proved | proved | proved | equivalence checker, run 27 |
| setup, slow corner | slack >= 0 | +0.693 ns | +0.983 ns | sign-off, run 27 |
| hold, fast corner | slack >= 0 | +0.073 ns | +0.089 ns | sign-off, run 27 |
| cut path into the accumulate enable, slow | slack >= 0 | 1.652 ns (from `d_min_q`), 2.065 ns (from `cut_q`) | 2.565 ns | own timing, run 27 |
| ECO global-route overflow | 0, against C's 15 | 0 on every layer | 0 | ECO log, run 27 |
| router violations, DRC with extra rules, LVS | clean | 0, 0, clean | clean | ECO log and sign-off, run 27 |
| static IR drop | 2% per rail | 0.127% (1.53 mV) at 63.17 mW, C's feed points | 0.115% at 63.82 mW | sign-off, run 27 |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.73% and 99.60%; 26 of 30 and 16 of 20 | the same | sign-off, run 27 |
| throughput | 1,600 and 2 cycles | 1,551 and 2 | 1,551 and 2 | testbench, run 27 |

- **Verdict:** run 28, `make signoff` at commit 888d67e from an empty `build/`, in a clone of its own (112 minutes, exit 0), gave `SIGNOFF PASS` for `clutha_htc` (28 checks), `clutha_htc_b` (29), `clutha_htc_c` (28, the outline goal met) and `clutha_htc_d` (29, the outline goal met) in one pass. A's and B's final DEF and GDS equal release 1.0's digests, C's release 1.1's and D's release 1.2's, and each comparison failed on a moved cell and point as it must. Every own check of the four passed, each with its run on a bad input, and D's figures are run 27's to the picosecond. The clone lies outside the project's folder, where the locked limits are not found, so the command's `lock` check was not applicable in run 28 and each level counts one check less than in run 26; `signoff lock` in the checkout at the same commit passed, and run 29 below ran with it.
- **Release bar:** run 29, `make release` at commit 52666e5 on run 28's build (59 minutes, exit 0), gave `SIGNOFF PASS clutha_htc_d` with `--release` (31 checks, the lock and the record among them), beside A (30), B (31) and C (30). As for the earlier releases, these runs left out the kit's extra DRC rules, which the command does for a release of over 10,000 cells; runs 27 and 28 ran them on D with 0 markers.
- **First run:** run 27, on the C of run 26's build (commit 9efaf86, C equal to release 1.1), with the D configuration and ECO script that commit 0ebe828 took unchanged: every D check passed but `record`, which failed because `runs/signoff.csv` had no D row yet (30 passed). Every own check of D passed. The figures in the table are run 27's.
- **Released layout:** `runs/release_1.2.sha256` holds the digests of D's final DEF and GDS from run 27's build, in which C's rebuild matched release 1.1. D's leg of `make signoff` compares its rebuild with them (`make STEPPING=c d-release-layout`) and shows the comparison failing on a cell moved by a site and a GDS point moved by a unit (`d-release-layout-catches`).
- **Own checks of D**, each seen failing once on a bad input: spare gates per change (`d-gates-catches`: a limit of 20), base-layer XOR (`d-xor`), the mask list (`d-masks`), LEF against C's (`d-lef`), equivalence (`d-equiv`, and `d-equiv-catches` against the RTL without the change), the flag's order bench (`d-flag`), the cut path's setup and hold (`d-timing`, failing with a 5 ns clock), scan shift through all eight chains and the four-state reset run of D's final netlist, and C's release stamp (`d-refuses-moved-c`: a C with one cell moved gets no D). `make signoff` now also runs scan shift and the four-state run on B's final netlist.
- **Routing room:** the ECO's incremental global route gives 0 tracks of overflow on every layer, and none of the 89 changed nets comes near the east corner of `hits1`, where C's 15 tracks sit: east of x = 1290 um they stay below y = 281.4 um (`make STEPPING=c d-route-window`). No D row stands in `signoff/pending`.
- **Cut margin:** the slack that A and C keep at the accumulate enable for the cut is now held to 5.0 ns, B's measured use (4.74 ns) plus 0.25 ns; the final check fails as it must with a 5.7 ns clock, which leaves 4.689 ns in A and 4.690 ns in C. **Weakness found:** D used 5.654 ns of C's 7.306 ns, more than the new bar, because in C the `d_min` registers lie at the foot of the central column, about 800 um from the enable, and the spare group beside them is that far from it; the bar measures slack at the enable, not where the cut's inputs lie. D still meets by 1.652 ns.
- **Views:** `make STEPPING=c d-views` writes D's GDS, LEF, Liberty by corner and mode, netlist, SPEF and SDC into `build/eco_d/views/`; `doc/integration.rst` has a D section.
- **CI:** `make ci` passed on a clean clone of commit 52666e5 with an empty HOME: `ci: 23 passed, 0 failed` in 16.3 minutes, with the early sign-off runs of B and D and D's design description, while run 29 shared the machine (an earlier clone of fb6a5d7: 23 passed in 17.0 minutes). Later commits change records and documents only.

## Release 1.3: the E stepping

E (`clutha_htc_e`) keeps six lines a frame (`NUM_PEAKS` = 6) and carries B's distance cut and saturation flag in its RTL, laid out on all layers as a drop-in for A: A's die, pins, macro rows, grid and feed points (`make STEPPING=e ...`, build `build/flow_e`, configuration `signoff/clutha_htc_e.toml`, record `runs/11_e_stepping.rst`, plan in the specification's E stepping section). Its RTL is A's with B's patch and `e/e_stepping.patch`, and its bench B's patched bench with `e/e_bench.patch`; `rtl/` and `tb/` stay as released.

| Target | Required | E | A | Source |
|---|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.809 ns | +0.982 ns | sign-off, run 31 |
| hold, fast corner | slack >= 0 | +0.048 ns | +0.089 ns | sign-off, run 31 |
| modes, APB clock, port budgets | as A | met in both modes (42 of 42 timing items) | met | sign-off, run 31 |
| throughput | 1,600 and 2 cycles | 1,551 and 2 cycles | 1,551 and 2 | testbench `workload` run of six-line frames, run 31 |
| cells | about 39,000 placed (estimate), ceiling 78,000 | 35,862 placed, 37,337 at the end, 31,264 synthesized | 33,445 at the end | own counts and sign-off, run 30 |
| outline | A's die, at most 1,872,600 um2 | 2736.96 x 684.18 um (1,872,573 um2) | the same | sign-off goal and own check, run 31 |
| starting utilization | what A's outline gives (estimate 60.7%) | 59.73% | 52.02% | floorplan, run 30 |
| final utilization | at most 70% (A's guard) | 66.06% | 58.53% | own check, run 30 |
| pins, abstract | equal to A's | equal in 172 pins, 278 shapes, 6 obstructions; antenna figures of 152 pins differ | | own LEF comparison, run 30 |
| netlist equal to E's RTL | proved | proved; a difference found against K = 6 without the B change | | equivalence checker, run 30 |
| static IR drop | 2% per rail, A's feed points | 0.13% (1.57 mV) on VDD, 0.12% on VSS, at 65.14 mW, typical corner | 0.115% at 63.8 mW | sign-off, run 31 |
| spare cells | 2 to 3% | 2.35%, groups by the refit and the register file | 2.29% | own check, run 30 |
| clock skew and insertion (our targets, slow) | under 250 ps and 2.5 ns | 216 ps and 1.710 ns on `clk` | 125 ps and 1.611 ns | own check, run 30 |
| global-route overflow | (A: 0) | 3 gcell edges of one track, all with free tracks | 0 | router, run 30 (`signoff/pending`) |
| DRC with extra rules, LVS | clean | 0 markers with the extra rules, LVS clean, router 0 | clean | sign-off, run 31 |
| testbench | coverage 90%, mutants 26 of 30 and 14 of 20 | 99.7% and 99.6%; 27 of 30 and 16 of 20 | 99.73%, 99.59%; 27 and 16 | sign-off, run 31 |

- **Verdict:** run 31, `make signoff` at commit 926182f from an empty `build/`, in a clone of its own beside the project's folder (130 minutes, exit 0), gave `SIGNOFF PASS` for `clutha_htc` (29 checks), `clutha_htc_b` (30), `clutha_htc_c` (29), `clutha_htc_d` (30) and `clutha_htc_e` (29, the outline goal met) in one pass, the lock check among them. A's and B's final DEF and GDS equal release 1.0's digests, C's release 1.1's, D's release 1.2's and E's release 1.3's, and each comparison failed on a moved cell and point as it must. Every own check of the five passed, each with its run on a bad input. E's figures above are run 31's; those named run 30 are the same in run 31, which rebuilt run 30's layout to the byte.
- **Release bar:** run 32, `make release` at commit 926182f on run 31's build (92 minutes, exit 0), gave `SIGNOFF PASS clutha_htc_e` with `--release` (30 checks, the lock and the record among them), beside A (30), B (31), C (30) and D (31). As for the earlier releases, the kit's extra DRC rules were left out, which the command does for a release of over 10,000 cells; runs 30 and 31 ran them on E with 0 markers.
- **First run:** run 30, at commit fa45001 in run 28's build: every E check passed but `record`, which failed because `runs/signoff.csv` held only 3 of E's figures (29 passed). Every own check of E passed.
- **Released layout:** `runs/release_1.3.sha256` holds the digests of E's final DEF and GDS from run 30's build; a rebuild in a folder of its own and run 31 gave the same bytes. E's leg compares its rebuild with them (`make STEPPING=e e-release-layout`) and shows the comparison failing on a moved cell and a moved point (`e-release-layout-catches`).
- **Own checks of E**, each seen failing once on a bad input: clock skew and insertion, final utilization, spares and outline (`check-catches`), the floorplan against A's rows and pins (`check-floorplan-catches`), LEF against A's (`e-lef`, with the pins' antenna figures compared apart), equivalence with E's RTL copy (`e-equiv`, and `e-equiv-catches` against six lines without the B change), the flag's order bench (`e-flag`), scan shift through all eight chains and the four-state reset run of E's final netlist, and the views against routed timing.
- **Cut margin:** E carries the cut in its RTL, so sign-off times it and E keeps no margin at the accumulate enable; the final check reports the slack (5.212 ns) as a note, and the 5.7 ns catch runs for A and C only (design review, E1).
- **Paths that six lines lengthen** (after routing, A beside): the refit's line-offset select +1.001 ns (A +1.164), the nearest-line select +3.240 ns (+4.598), the peak finder's list merge +0.717 ns (+1.242), E's worst path; no RTL change beyond K was needed (`runs/11_e_stepping.rst`).
- **Size:** E starts at 59.73% of A's logic area, what A's outline gives E's cells; the specification's 52% is A's and stays met there. E keeps A's 70% guard and ends at 66.06%.
- **Open:** the global route leaves 3 gcell edges over by one track, all with free tracks, against A's 0; the trials that keep A's router settings found no better (`signoff/pending`, E stepping record). The detailed route is clean. **Weakness found:** the released bench gives a false miss on E at `+test=random +seed=7`, a seed that sign-off does not run, because its allowance for the counters' old value keeps only one of a frame's two possible results; the bench was left as released and is fixed in release 1.3.1. E's random run reaches six lines only in some frames.
- **Views:** `make STEPPING=e views` writes E's GDS, LEF, Liberty by corner and mode, netlist, SPEF and SDC into `build/flow_e/views/`; `doc/integration.rst` has an E section. Power at the slow and fast corners was not computed in release 1.3; release 1.3.1 gives it.

## Release 1.3.1: verification of the crossings, the clock gates and the power

Release 1.3.1 changes no RTL and no layout: every level's final DEF and GDS equal the digests of releases 1.0 to 1.3 (run 33). It closes four weaknesses of release 1.3 in the benches, the interface note and the scripts (record `runs/12_verification.rst`).

- **Bench:** the top bench's false miss on E at `+test=random +seed=7` is fixed in `tb/`, so every level's bench has it. A frame that took a control while a write to it was crossing has two model results, and the bench now accepts for a counter read across a snapshot every result that the frame has not ruled out, and nothing else. The interface note (Controls, Concurrent requests) now states the rule. `make bench-allowance-catches` sees the bench fail on a value that neither result gives. The sign-off bench holds twelve runs, all taken, so seed 7 runs in the simulator from `make bench-random` on A, B and E, in `make signoff` and CI. Seeds 1 to 20: E passes all, A and B fail seeds 9 and 12 on the random run's own rule that a `CLUSTERS` read be judged on each of P1 to P3 (a listed miss of the stimulus). Coverage and mutants are unchanged (A and E: 99.73% of lines, 27 of 30 and 16 of 20, survivors 14, 18, 19, 93, 95, 101, 105).
- **Clock gate bench:** it runs on E's RTL copy too (`make STEPPING=e e-gating`, in E's leg and CI), and checks two new rules: every gate is open while `scan_en` is high, and every gate stops from the fourth `clk` edge while `rst_n` is held. `rst_n` alone and `presetn` alone are applied with a frame open, a scan running and a cluster going out, after which the gate rules hold again. The catches add a gate cell with its test enable tied low (all ten gates miss) and a peak finder whose scan flag misses the reset.
- **Late synchronizer:** `make late-sync` runs every bench run on A's RTL and E's copy with a bench-side synchronizer one receiving edge slower (`tb/cdc/`). Every run passed: the counters changed on P5, P4 reads gave the old snapshot, the flag set one edge after the counters, snapshots landed at most 208.3 ns and controls at most 152.7 ns after the hand-over or write (300 ns allowed). The interface note now gives the bounds for a synchronizer one edge slower. `make late-sync-catches` fails as it must on a bench that expects the new snapshot on P4, on four stages and on nine.
- **Power by corner:** `make power-corners` (`b-power-corners`, `STEPPING=c d-power-corners`) gives each level's power by group at the slow and fast corners; the integration notes (Power by corner) hold the table. The fast corner is the worst case at every level, E's 81.13 mW the largest (typical 65.14 mW, the sign-off figure). No figure is an estimate, since both SRAM views carry power data at every corner.
- **Verdict:** run 33, `make signoff` at commit 4047dfa from an empty `build/`, in a clone of its own beside the project's folder (187 minutes, exit 0), gave `SIGNOFF PASS` for `clutha_htc` (29 checks), `clutha_htc_b` (30), `clutha_htc_c` (29), `clutha_htc_d` (30) and `clutha_htc_e` (29), the lock check among them. Every layout equals its release digests, `runs/signoff.csv` is unchanged, and every own check passed, the new ones among them. The power figures are run 33's.
- **Release bar:** run 35, `make release` at commit 4047dfa on run 33's build (113 minutes, exit 0), gave `SIGNOFF PASS` with `--release` for `clutha_htc` (30 checks), `clutha_htc_b` (31), `clutha_htc_c` (30), `clutha_htc_d` (31), `clutha_htc_e` (30), the lock and the record among them. As before, the kit's extra DRC rules were left out, which the command does for a release of over 10,000 cells; run 33 ran them at every level with 0 markers. Run 34, a first `make release`, passed A and was ended during B's run by a restart of its shell after the disk filled.
- **Weaknesses found:** each level's clock trunk has one `sg13g2_buf_16` that drives nothing (about 17 uW), kept since the layouts are released. Seeds 9 and 12 of the random run fail on A and B as above. The late model was not run on B, C or D or on the reset synchronizers.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, sizes, floorplan, clocking, power, test, the B, D and E steppings |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every behaviour seen at them |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | views, outline, power feed, clocks, resets and test for chip integration |
| [runs/index.rst](runs/index.rst) | table of runs and a record of each run that decided something; `runs/09_c_stepping.rst` for C, `runs/10_d_stepping.rst` for D, `runs/11_e_stepping.rst` for E, `runs/12_verification.rst` for release 1.3.1 |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `clutha_htc` |
| `tb/`, `model/` | self-checking testbench, SRAM models, scan, four-state and clock gate benches, the bench-side late synchronizer and crossing probes (`tb/cdc/`), the rules of the random run at chosen seeds (`tb/bench.mk`), reference model |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout flow, one Tcl script per stage, OpenROAD commands; `settings_c.tcl` for the C stepping, `settings_e.tcl` and A's pin table `pins_a.txt` for the E stepping, `trials/` for both |
| `scripts/` | the project's own checks (floorplan, flow, clocks, final figures, views against routed timing, density) and the CI entry |
| `eco/` | the B change, laid on A (B stepping) or on C (D stepping): RTL and testbench patches, gate mapping, rules (`eco.mk`), base-layer and per-layer XOR, LEF comparison, wire near a window |
| `e/` | the E stepping: the RTL patch that makes six lines a frame the default, the testbench patch, and its rules (`e.mk`) |
| `signoff/`, `designs/` | sign-off configurations of A (`clutha_htc`), B (`clutha_htc_b`), C (`clutha_htc_c`), D (`clutha_htc_d`) and E (`clutha_htc_e`), locked limits, open items (`pending`); the design descriptions of B, D and E, which point at the patched RTL |
| `tools/` | everything that names a particular tool |

## Use

The project needs the installed tools listed in `tools/README.rst`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design description, testbench, coverage and mutants by the sign-off command for A and, beside it, for E, B's testbench, D's design description, the random run at seed 7 on A, B and E with the allowance's catch, the clock gate bench on A, B and E, the late-synchronizer run on A and E with its catches, then the layout of A and, beside it, of C and E through global placement with the floorplan, scan and flow checks, equivalence of the placed netlist with the RTL and the early sign-off of A, B, C, D and E |
| `make placed` | synthesis to a stitched global placement |
| `make views` | the routed A design and its hand-off views (GDS, LEF, Liberty by corner and mode, netlist, SPEF, SDC) in `build/flow/views/` |
| `make b-views` | the same views of B, from B's routed database, in `build/eco/views/` |
| `make signoff` | everything from a clean build to GDS, the whole sign-off runs of A, B, C, D and E with `--record`, every own check of the five, and the comparison of A's and B's layouts with release 1.0, of C's with release 1.1, of D's with release 1.2 and of E's with release 1.3 |
| `make STEPPING=c views` | the routed C design and its views in `build/flow_c/views/`; any other target with `STEPPING=c` runs on C |
| `make STEPPING=c c-trial TRIAL=flow/trials/NAME.tcl`, `make trial-report` | a C floorplan trial, or A's figures, at placement and global route |
| `make release-layouts` | A's and B's final DEF and GDS against release 1.0's digests |
| `make STEPPING=c c-release-layout` | C's final DEF and GDS against release 1.1's digests |
| `make release` | the release bars of A, B, C, D and E, after `make signoff` |
| `make STEPPING=c d-leg` | D's leg of `make signoff`: the B change on C's routed database, only once C matched release 1.1, D's own checks, its sign-off run and the release 1.2 comparison |
| `make STEPPING=c d d-equiv d-xor d-masks d-lef d-timing d-route-window d-signoff` | the D ECO and its single checks; `make STEPPING=c d-release-layout` compares D with release 1.2 |
| `make STEPPING=e views`, `make STEPPING=e e-leg` | the routed E design and its views in `build/flow_e/views/`; E's leg of `make signoff`, with E's own checks (`e-equiv`, `e-lef`, `e-flag`, `e-release-layout` and the final, clock, scan and view checks) and its sign-off run |
| `make STEPPING=e e-trial TRIAL=flow/trials/NAME.tcl` | an E floorplan trial at placement and global route |
| `make b b-equiv b-xor b-masks b-lef b-signoff` | the B stepping ECO, its equivalence, base-layer and per-layer XOR, LEF comparison and sign-off |
| `make gating views-check density clock-corners` | the clock gate bench, views against routed timing, metal density, clock latency at every corner |
| `make power-corners`, `make b-power-corners`, `make STEPPING=c d-power-corners` | power by group at the slow and fast corners on the routed layout, after the level's sign-off run; `STEPPING=c` or `e` for C and E |
| `make late-sync late-sync-catches` | the top bench on A's RTL and E's copy with every synchronizer one edge slower, and its runs on a bad input |
| `make bench-random SEEDS="1 2 7"`, `make bench-allowance-catches` | the random run at chosen seeds on A, B and E, and the counters' allowance seen failing on a value that no result gives |
| `make scan-shift xcheck` | scan shift through every chain and the four-state reset simulation |

`build/` holds every result and is never committed. It can be a link to a cache folder.
