# Clutha-HTC

Clutha-HTC is the Hough-transform shower clusterer of one calorimeter sector of the trigger ASIC. Hits of a time frame vote into sixteen angles of 256 offsets, a peak finder keeps the four strongest lines, and a second pass assigns every hit to its nearest line and sends one cluster of energy-weighted moments per line. It is one flat block in IHP SG13G2 at 120.24 MHz, with eight two-port accumulator banks and two hit stores as SRAM macros.

![Routed layout](doc/layout.png)

The picture is the routed A stepping of run 16, commit df9b4be. The north row holds banks 0 and 1, the hit stores and banks 2 and 3, the south row banks 4 to 7, and the logic fills the channel between them.

## Targets and results

Figures of A are from run 16 in `runs/index.rst`: the whole sign-off run of the layout of commit df9b4be (`SIGNOFF PASS`) and our own checks on the same database. Figures of B are from the ECO on that database (`runs/07_b_stepping.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock at the slow corner (1.08 V, 125 C), 0.25 ns uncertainty, 5% OCV | 8.316 ns, slack >= 0 | setup slack +0.982 ns | sign-off, run 16 |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.089 ns | sign-off, run 16 |
| APB clock, asynchronous | 40 ns | met in both modes | sign-off, run 16 |
| modes | functional and scan shift at 25 MHz | both timed at slow, typical and fast corners (42 of 42 items) | sign-off, run 16 |
| port budgets | hit 3.3 ns, cluster 3.7 ns, west 16 ns | constrained as stated, met | sign-off (sdc, slack), run 16 |
| throughput | a 512-hit frame every 1,600 cycles, a hit every 2 | 1,551 cycles, 2 cycles | testbench `workload` run, run 16 |
| cells | about 32,000 placed (estimate) | 33,445 placed, 26,867 synthesized, K = 4 | sign-off, run 16 |
| outline | 4:1 | die 2736.96 x 684.18 um (1,872,573 um2), 4.000:1 | own check, run 16 |
| starting utilization | 52% | 52.02% (74.62% counting the macros) | floorplan, run 16 |
| final utilization | | 58.53% (78.07% counting the macros) | own check, run 16 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | met | sign-off (routing), floorplan check |
| static IR drop | 2% per rail | 0.115% (1.38 mV) at 63.8 mW, typical corner | sign-off, run 16 |
| spare cells | 2 to 3% of cell area | 2.29% | own check, run 16 |
| clock skew and insertion (our targets) | under 250 ps and 2.5 ns | 125 ps and 1.611 ns on `clk` | own check, run 16 |
| DRC and LVS | clean | 0 markers with the extra rules, LVS clean | sign-off, run 16 |
| slack kept for the B cut (review R5) | 4.5 ns | 7.305 ns | timing report, run 16 |
| B gates per change | at most 30 spare gates | 22 (cut), 13 (flag) | ECO script |
| B base layers | no difference from A below Metal1 | no difference in 10 layers | own XOR |
| B netlist equal to the RTL with both changes | proved | proved | equivalence checker |
| B sign-off | SIGNOFF PASS | SIGNOFF FAIL on mutants alone (25 of 30, 26 needed), 29 checks passed; listed in `signoff/pending` | sign-off of `clutha_htc_b` |

## Status

- **A stepping: signed off.** The whole sign-off run 16 gave `SIGNOFF PASS` (29 checks passed) on the layout of commit df9b4be, and our own checks passed on the same database: clock skew and insertion, final utilization, spares and outline, the scan shift through all eight chains and the four-state reset simulation of the final netlist, each with its run on a bad input. The RTL is frozen (unchanged since commit eb14549), with the outline given in `runs/index.rst`.
- **B stepping: not signed off.** The ECO meets its own targets (22 and 13 spare gates, no change below Metal1, placement, clock tree, pins and outline frozen, the netlist proved equal to the RTL with both changes), and its whole sign-off run 17 passed every check but mutants, which caught 25 of 30 against 26. The survivors and the reason why no test reaches them are in `runs/07_b_stepping.rst` and `signoff/pending`. Hand-off of B goes on from that database.
- **Open items** in `signoff/pending`: B's mutant bar. The locked cell ceiling (64,000) is twice the estimate by intent; the placed count is given against the estimate of about 32,000 in the table above.
- **Not checked:** metal density (the sign-off run leaves it out unless asked), glitch power, the inside of the SRAM macros in DRC and LVS. The extraction rules are nominal only, and the slow and fast corners scale their capacitance by 1.12 and 0.88. 235 of 15,696 compare points of the RTL check rest on random cycles, not on a proof. Surviving mutants of A's draw (clock-gate enables and handshake conditions) are listed with reasons in `runs/05_mutants.rst`. The testbench checks windows where the specification gives one (for example `hit_ready` rising within 4 cycles of the hand-over), not single cycles.
- **CI** (`make ci`) passed on a clean clone with an empty HOME in about 7 minutes.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, pipeline, sizes, floorplan, clocking, power, test, B stepping |
| [doc/interface.rst](doc/interface.rst) | ports, registers and every behaviour seen at them |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | views, outline, power feed, clocks, resets and test for chip integration |
| [runs/index.rst](runs/index.rst) | table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `clutha_htc` |
| `tb/`, `model/` | self-checking testbench, SRAM models, scan and four-state benches, reference model |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout flow, one Tcl script per stage, OpenROAD commands |
| `scripts/` | the project's own checks (floorplan, flow, clocks, final figures) and the CI entry |
| `eco/` | B stepping: RTL and testbench patches, gate mapping, base-layer XOR |
| `signoff/` | sign-off configurations of A (`clutha_htc`) and B (`clutha_htc_b`), locked limits, open items |
| `tools/` | everything that names a particular tool |

## Use

The project needs the installed tools listed in `tools/README.rst`, the IHP SG13G2 PDK in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design description, testbench, coverage and mutants by the sign-off command, then the layout through global placement with the floorplan, scan and flow checks, equivalence of the placed netlist with the RTL and the early sign-off |
| `make placed` | synthesis to a stitched global placement |
| `make views` | the routed A design and its hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean build to GDS, the whole sign-off run and the project's own checks |
| `make b b-equiv b-xor b-signoff` | the B stepping ECO, its equivalence, base-layer XOR and sign-off |
| `make scan-shift xcheck` | scan shift through every chain and the four-state reset simulation |

`build/` holds every result and is never committed. It can be a link to a cache folder.
