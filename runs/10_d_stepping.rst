D stepping: the B change on C's routed database
===============================================

The D stepping is the B stepping's metal-only change laid on the routed C stepping (release 1.1) instead of A: the same distance cut and saturation flag, the same RTL and bench patches (``eco/b_stepping.patch``, ``eco/b_bench.patch``), the same gate list (``eco/b_stepping_gates.tcl``) and the same ECO script (``flow/eco_b.tcl``), which takes its base from the stepping (``make STEPPING=c d ...``; ``make b ...`` stays B on A). Its level is ``clutha_htc_d`` (``signoff/clutha_htc_d.toml``), which includes D's locked limits, C's with the outline goal, freezes placement, base layers, clock tree, pins, pin order and outline from C's final DEF, and feeds the grid at C's points. Its build folder is ``build/eco_d``. The plan and its review are in the specification (Clutha-HTC specification, D stepping) and the design review (rows D1 to D5).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Verdict
   * - 27
     - 0ebe828 (the working tree that this commit took unchanged)
     - D's ECO on the C of run 26's build (C's rebuild matched release 1.1, stamp written), D's own checks, and D's first whole sign-off run, without ``--record``
     - SIGNOFF FAIL clutha_htc_d: 30 passed, failed only ``record``, since ``runs/signoff.csv`` had no D row yet. Every own check passed, each with its run on a bad input.
   * - 28
     - 888d67e
     - ``make signoff`` from an empty ``build/``, in a clone of its own at that commit: A, B, the release 1.0 comparison, C's leg, then D's leg
     - SIGNOFF PASS for ``clutha_htc`` (28 checks), ``clutha_htc_b`` (29), ``clutha_htc_c`` (28) and ``clutha_htc_d`` (29, the outline goal met); A's, B's, C's and D's layouts equal to releases 1.0, 1.1 and 1.2; every own check passed. ``lock`` was not applicable: the clone lies outside the project's folder, where the locked limits are not found. ``signoff lock`` passed in the checkout at the same commit.

   * - 29
     - 52666e5
     - ``make release`` on run 28's build, in the checkout: the release bars of A, B, C and D, one whole run after another (59 minutes, exit 0)
     - SIGNOFF PASS with ``--release`` for ``clutha_htc`` (30 checks), ``clutha_htc_b`` (31), ``clutha_htc_c`` (30) and ``clutha_htc_d`` (31, the lock and the record among them); DRC without the kit's extra rules, which the command leaves out of a release of over 10,000 cells (runs 27 and 28 ran them on D: 0 markers)

Run 27 built the D layout whose digests are release 1.2's (``runs/release_1.2.sha256``, committed at fb6a5d7). Its figures, slow corner unless named:

- Frozen against C's final DEF: 0 cells added, removed, resized or moved; 0 changes to placement, base layers, clock tree, pins, pin order and outline; 94 nets rerouted (B: 94).
- Setup +0.693 ns (func, slow), hold +0.073 ns (func, fast); shift +6.608 and +0.098 ns. C: +0.692 and +0.072 ns.
- Power 63.17 mW (C 63.13), IR drop 0.127% (1.53 mV) at C's 102 feed points a rail.
- DRC with the kit's extra rules (862 rules): 0; LVS clean; router violations 0; wire length 1,683,894 um (C 1,660,097).
- Equivalence with the patched RTL: proved (``make STEPPING=c d-equiv``), and the same proof against the RTL without the change found a difference (``d-equiv-catches``).
- RTL check: 231 of 15,798 compare points rest on 20,000 random cycles (B: 232).
- Bench: mutants 26 of 30 and 16 of 20 in control logic, coverage 99.73% of lines and 99.60% of branches, throughput 1,551 and 2 cycles, all as B.

Verdict lines of D's whole run in run 28 (``signoff run signoff/clutha_htc_d.toml --record``), in the command's order::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         nothing was compared: the clone has no locked copy beside it (the command names its path)
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  placement    3 of 3 items passed, 10 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  antenna      1 of 1 items passed, 32 s
  PASS  crossings    6 of 6 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  parasitics   3 of 3 items passed, 107 s
  PASS  electrical   19 of 19 items passed, 110 s
  PASS  corners      12 of 12 items passed, 111 s
  PASS  slack        42 of 42 items passed, 115 s
  PASS  frozen       6 of 6 items passed, 133 s
  PASS  constrained  19 of 19 items passed, 597 s
  PASS  clocks       16 of 16 items passed, 597 s
  PASS  exceptions   3 of 3 items passed, 597 s
  PASS  sdc          21 of 21 items passed, 598 s
  PASS  lvs          11 of 11 items passed, 599 s
  PASS  macros       11 of 11 items passed, 602 s
  PASS  routing      6 of 6 items passed, 650 s
  PASS  coverage     3 of 3 items passed, 655 s
  PASS  bench        16 of 16 items passed, 656 s
  PASS  rtl          7 of 7 items passed, 769 s
  PASS  mutants      2 of 2 items passed, 845 s
  PASS  power        4 of 4 items passed, 980 s
  PASS  gatesim      24 of 24 items passed, 980 s
  PASS  ir           2 of 2 items passed, 1043 s
  PASS  drc          3 of 3 items passed, 1244 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS clutha_htc_d: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The figures listed above for run 27 are run 28's as well: the same setup and hold slack, power, IR drop, wire length, rerouted nets and mutant figures, and the same worst paths.

The spares each change took
---------------------------

From the ECO log (``build/eco_d/logs/eco_d.log``). Each gate takes the free spare of its kind nearest to its change's register, in the list's order, and a flop takes one on a leaf of its clock.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares (limit 30)
     - Distance from the change's register, D
     - Distance, B (on A)
   * - distance cut, at ``u_refit.accumulate_q``
     - 22: 8 MUX2, 7 XOR2, 2 NOR4, NAND2, NOR2, A21OI, 2 inverters
     - 42.4 to 279.0 um; ``greater_7`` (the last of the chain) 279.0 um
     - 37.6 to 234.2 um
   * - saturation flag, at ``u_regs.status_write_q``
     - 13: 2 spare flops (on ``pclk`` leaves 14 and 16), 4 NOR4, NAND4, NAND2, MUX2, 2 A21OI, 2 inverters
     - 59.0 to 121.8 um
     - 47.3 to 175.2 um

In C the refit's registers lie apart: the accumulate enable ``u_refit.accumulate_q`` at (750, 367) um in the west channel between the hit stores and banks 4 and 5, the ``d_min`` registers at (1532 to 1542, 23 to 57) um at the foot of the central column, and the cut copies at (150 to 229, 355 to 389) um by the register file at the west edge. The group of spares that the spare stage puts beside the ``d_min`` registers (``spare_d_min_*``) therefore stands about 800 um from the enable, and the ECO took none of it: all 22 of the cut's spares are grid spares around the enable. In A the three sat together, and B took eight of that group. ``make STEPPING=c d-gates-catches`` shows the ECO stopping when a change needs more spares than a limit (20, below the cut's 22).

The ECO route
-------------

The incremental global route of the 76 nets that it rerouted (87 routed in all, with the new ones), by layer, from the ECO log (``make STEPPING=c d`` prints it). The resource column is the capacity left beside the wires that stay; the overflow is the last column.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Overflow, D
     - Overflow, B
   * - Metal2
     - 31,927
     - 100
     - 0
     - 0
   * - Metal3
     - 65,857
     - 277
     - 0
     - 0
   * - Metal4
     - 125,510
     - 849
     - 0
     - 0
   * - Metal5
     - 339,124
     - 2,529
     - 0
     - 0
   * - total
     - 562,418
     - 3,755
     - 0 (C's own global route: 15)
     - 0 (A's: 0)

- The ECO touched 89 nets (B: 88); their wire was 3,344.1 um in C and is 27,147.6 um in D, 23,803.5 um added (B: 17,951.1 um). The sign-off wire length grew by 23,797 um.
- The detailed router left 0 violations; sign-off's DRC with the extra rules found 0 markers.
- C's 15 tracks of overflow sit at the east corner of ``hits1``, in (1339.2, 446.4) (1368.0, 475.2) um. ``make STEPPING=c d-route-window`` reads every routed segment of the 89 touched nets: none crosses (1290, 400) (1420, 520) um, and east of x = 1290 um they reach no higher than y = 281.4 um. The ``d_min`` nets leave the column's foot westward over bank 5 on Metal5 and never reach the corner. A window down to y = 200 um finds 49 of their segments, so the script sees them where they run.
- Antennas: the detailed router found one violation on a changed net and mended it with a jumper (B: none); the router's ``check_antennas`` then found 0, as did sign-off's antenna check.

The picture shows the nets that the change rewired, drawn over C's layout with all other wires hidden (``make STEPPING=c d-picture``, ``doc/layout_d_eco.png``): the cut registers at the left, the spares around the accumulate enable in the channel, and the ``d_min`` registers at the foot of the column at the lower right.

.. image:: ../doc/layout_d_eco.png

The cut path
------------

``make STEPPING=c d-timing``: C's and D's routed databases extracted by the flow (nominal RC, scaled as for the views), setup at the slow corner and hold at the fast one, into ``u_refit.accumulate_q/D``. D's own check passes at 0 ns or more; it failed as it must with the clock cut to 5 ns (``d-timing-catches``: -1.664 ns).

.. list-table::
   :header-rows: 1

   * - Path into ``u_refit.accumulate_q/D``
     - C
     - D
     - A (run 16)
     - B (run 16)
   * - setup from ``u_refit.nearest_valid_q``
     - 7.306 ns
     -
     - 7.305 ns
     -
   * - setup from ``u_refit.d_min_q``
     -
     - 1.652 ns
     -
     - 3.589 ns
   * - setup from ``u_refit.cut_q``
     -
     - 2.065 ns
     -
     - 2.565 ns
   * - hold, fast corner
     - 0.200 ns
     - 0.270 ns
     - 0.192 ns (run 28)
     - 0.251 ns (run 28)

D spends 5.654 ns of C's 7.306 ns on the cut, against B's 4.740 ns of A's 7.305 ns: the ``d_min`` bits cross about 800 um to the spares by the enable, then the eight-stage compare chain spreads over grid spares up to 279 um away. D still meets by 1.652 ns. This is more than the bar that review finding D5 set for the slack kept at the enable (B's use plus 0.25 ns, 5.0 ns): C keeps 7.306 ns, which passes, and D used 5.654 ns of it. The bar measures the slack at the enable, not where the ``d_min`` and cut registers lie, so it does not bound what a change needs on a different layout. This is listed as a weakness in the design review (D5) and in the README.

Base layers and masks
---------------------

``make STEPPING=c d-xor``: the ten layers below Metal1 (Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, TEXT and the two boundary layers), contacts included, are the same in C's and D's GDS. The XOR failed as it must on a D GDS with one cell moved by a site and on C's GDS given as D's (``d-xor-catches``).

``make STEPPING=c d-masks``, every drawn layer with the area of its difference:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2
     - 109.079
   * - Via1
     - 3.287
   * - Via2
     - 12.318
   * - Metal3
     - 785.451
   * - Via3
     - 7.328
   * - Metal4
     - 1,195.839
   * - Via4
     - 11.299
   * - Metal5
     - 3,067.207
   * - Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, Metal1, TopVia1, TopMetal1, pin and text purposes
     - 0

D needs eight new masks, Metal2 to Metal5 and Via1 to Via4, the same as B. Metal1 gains 31 shapes that lie on existing ones, so its mask is unchanged. The mask list failed as it must on a D GDS with one cell moved (Activ differs) and on C's GDS given as D's (no change) (``d-masks-catches``).

``make STEPPING=c d-lef``: D's abstract equals C's (172 pins, 272 pin shapes, 6 obstruction shapes); it failed as it must with ``hit_valid`` moved one site east (``d-lef-catches``).

Other own checks
----------------

- C's rebuild is checked against release 1.1 before D's change runs: the comparison writes a stamp with the digests of the files it read, and the ECO checks it. ``make STEPPING=c d-refuses-moved-c`` gives the ECO a C with one cell moved by a site: the comparison fails on ``final.def``, no stamp is written and the ECO never starts.
- The flag's order bench on the patched register file (``d-flag``): passed.
- Scan shift through all eight chains of D's final netlist (longest 646 flops, 1,308 shifts at 40 ns) and the four-state reset run: passed; both failed as they must on a netlist with two chain links exchanged and on a 20 ns reset.
- The early sign-off run of D on the change wired into C's placed database (``make STEPPING=c d-early``, in CI): SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed.

Worst paths of run 27
---------------------

From the sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), read by ``scripts/worst_paths.py``::

  func, setup, slow corner
    +0.693 ns  clk          u_hits0.u_sram -> u_refit.hit_y_q[3]$_DFF_P_
    +0.728 ns  clk          u_vote.x_q[2]$_DFFE_PP_ -> u_vote.source_address_q[43]$_DFF_P_
    +0.736 ns  clk          u_hits1.u_sram -> u_refit.hit_energy_q[7]$_DFF_P_
  shift, setup, slow corner
    +6.608 ns  path delay   u_cdc.held_hit_thr_q[6]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[6]$_DFFE_PN0P_
    +6.848 ns  path delay   u_cdc.held_hit_thr_q[5]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[5]$_DFFE_PN0P_
    +6.853 ns  path delay   u_cdc.held_hit_thr_q[3]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[3]$_DFFE_PN0P_
  func, hold, fast corner
    +0.073 ns  clk          u_ingress.write_data_q[21]$_DFF_P_ -> u_hits1.u_sram
    +0.087 ns  clk          u_ingress.write_data_q[24]$_DFF_P_ -> u_hits0.u_sram
    +0.090 ns  clk          u_ingress.write_data_q[23]$_DFF_P_ -> u_hits0.u_sram
  shift, hold, fast corner
    +0.098 ns  clk          g_bank[4].u_update.op_energy_q[5]$_DFF_P_ -> u_vote.transport_energy_q[54]$_DFF_P_
    +0.101 ns  clk          g_bank[4].u_update.op_energy_q[4]$_DFF_P_ -> u_vote.transport_energy_q[48]$_DFF_P_
    +0.107 ns  pclk         apb_pwdata[5] -> u_regs.apb_pwdata_q[5]$_DFF_PP0_

They are C's paths within a picosecond: the change's own paths are not among the worst three.

D against B
-----------

B from run 26's build (commit 9efaf86, B's layout equal to release 1.0), D from run 27.

.. list-table::
   :header-rows: 1

   * - Figure
     - B (on A)
     - D (on C)
   * - spare gates, cut / flag
     - 22 / 13
     - 22 / 13
   * - cut slack in the base, at the enable
     - 7.305 ns
     - 7.306 ns
   * - cut slack after the change (worst start)
     - 2.565 ns (from ``cut_q``)
     - 1.652 ns (from ``d_min_q``)
   * - slack used by the cut
     - 4.740 ns
     - 5.654 ns
   * - masks changed
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4
   * - ECO global-route overflow (base's own)
     - 0 on every layer (0)
     - 0 on every layer (15)
   * - wire added
     - 17,951 um
     - 23,804 um
   * - nets rerouted (sign-off)
     - 94
     - 94
   * - power, typical corner
     - 63.82 mW (A 63.80)
     - 63.17 mW (C 63.13)
   * - setup / hold of the block
     - +0.983 / +0.089 ns
     - +0.693 / +0.073 ns
