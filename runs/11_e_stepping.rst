E stepping: six lines a frame on A's outline
============================================

The E stepping keeps six lines a frame (``NUM_PEAKS`` = 6) and carries B's distance cut and saturation flag in its RTL, laid out on all layers as a drop-in for A: A's die, pins, macro rows, grid and feed points. Its RTL is a copy of A's with ``eco/b_stepping.patch`` and then ``e/e_stepping.patch``, its bench B's patched bench with ``e/e_bench.patch`` (``make STEPPING=e e-rtl``), and its settings ``flow/settings_e.tcl``, read after A's. Its level is ``clutha_htc_e`` (``signoff/clutha_htc_e.toml``), which includes E's locked limits (A's with a cell ceiling of 78,000), runs the flag's unit bench as B does and feeds the grid at A's 108 points a rail. Its build folder is ``build/flow_e``. The plan and its review are in the specification (Clutha-HTC specification, E stepping) and the design review (rows E1 to E5).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Verdict
   * - 30
     - fa45001
     - E from RTL to GDS in run 28's build folder, E's own checks, and E's first whole sign-off run, without ``--record``
     - SIGNOFF FAIL clutha_htc_e: 29 passed, failed only ``record``, since ``runs/signoff.csv`` held only 3 of E's 15 figures. Every own check passed, each with its run on a bad input. A rebuild in a folder of its own gave the same final DEF and GDS, whose digests are release 1.3's.
   * - 31
     - 926182f
     - ``make signoff`` from an empty ``build/``, in a clone of its own beside the project's folder: A, B, the release 1.0 comparison, C's leg, D's leg, then E's leg, with E's bench reaching the sixth place (130 minutes, exit 0)
     - SIGNOFF PASS for ``clutha_htc`` (29 checks), ``clutha_htc_b`` (30), ``clutha_htc_c`` (29), ``clutha_htc_d`` (30) and ``clutha_htc_e`` (29, the outline goal met); A's, B's, C's, D's and E's layouts equal to releases 1.0 to 1.3; every own check of the five passed. E's 15 figures were written to ``runs/signoff.csv``.
   * - 32
     - 926182f
     - ``make release`` on run 31's build, in the same clone: the release bars of A, B, C, D and E, one whole run after another (92 minutes, exit 0)
     - SIGNOFF PASS with ``--release`` for ``clutha_htc`` (30 checks), ``clutha_htc_b`` (31), ``clutha_htc_c`` (30), ``clutha_htc_d`` (31) and ``clutha_htc_e`` (30, the lock and the record among them); DRC without the kit's extra rules, which the command leaves out of a release of over 10,000 cells (runs 30 and 31 ran them on E: 0 markers)

Synthesis
---------

From ``scripts/area_by_unit.py`` on the two synthesized netlists. Synthesis names no gate, so a gate counts to the unit of the nearest register or named cell that its output reaches. Tie cells and macros are left out. A is run 28's netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - A cells
     - A um2
     - E cells
     - E um2
     - E against A
   * - ``u_refit``
     - 10,876
     - 153,375
     - 13,129
     - 193,070
     - +25.9%
   * - ``u_peak``
     - 7,336
     - 109,381
     - 9,062
     - 131,580
     - +20.3%
   * - ``g_bank`` (eight)
     - 2,906
     - 78,340
     - 2,911
     - 78,460
     - +0.2%
   * - ``u_vote``
     - 2,523
     - 40,191
     - 2,522
     - 40,153
     - 0
   * - ``u_cdc``
     - 840
     - 18,153
     - 838
     - 18,122
     - 0
   * - ``u_out``
     - 1,043
     - 13,105
     - 1,452
     - 17,507
     - +33.6%
   * - ``u_seq``
     - 489
     - 9,589
     - 512
     - 9,778
     - +2.0%
   * - ``u_ingress``
     - 322
     - 7,766
     - 306
     - 7,651
     - -1.5%
   * - ``u_regs``
     - 333
     - 6,721
     - 342
     - 6,884
     - +2.4%
   * - ports only
     - 189
     - 2,074
     - 190
     - 2,088
     - 
   * - total
     - 26,857
     - 438,695
     - 31,264
     - 505,294
     - +15.2% (+16.4% in cells)

The growth is where the plan put it: the refit's six sets of sums and six distances, the peak finder's list and merge, and the output's six records. The B change adds about 40 cells to the refit and the register file. The plan's trial synthesis gave 26,488 and 30,901 cells (+16.7%).

Floorplan trials
----------------

Each trial is E laid out to global route on A's outline (``make STEPPING=e e-trial TRIAL=flow/trials/NAME.tcl``, read by ``make trial-report``), judged against A's figure at the same stage. WNS is at the slow corner with the SRAM clocks' lead modelled; overflow is the router's total after the flow's repairs. A is run 28's build. The first seven trials let the pin placer place E's pins; from ``e4_no_mouth`` on, E takes A's pins from ``flow/pins_a.txt``, as every later run does.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed cells
     - WNS placed (ns)
     - WNS routed (ns)
     - Overflow
   * - A
     - 
     - 32,121
     - +0.361
     - +0.566
     - 0
   * - first
     - A's settings, density 0.68 (the placer raised it to its least feasible 0.69)
     - 36,968
     - +0.330
     - +0.492
     - 9
   * - ``e1_ties``
     - shared SRAM ties as in C, density 0.70
     - 35,890
     - +0.557
     - +0.614
     - 6
   * - ``e1_density``
     - density 0.70 alone
     - 36,966
     - +0.557
     - +0.636
     - 7
   * - ``e1_ties_routability``
     - shared ties, density 0.74, routability-driven placement
     - 35,791
     - +0.090
     - +0.432
     - 11
   * - ``e2_mouth``
     - shared ties, mouth of the north opening kept free of cells
     - 35,924
     - +0.321
     - +0.529
     - 2
   * - ``e2_metal2``
     - shared ties, Metal2 adjustment 0.55 instead of 0.65
     - 35,890
     - +0.557
     - +0.626
     - 5
   * - ``e3_mouth_deep``
     - the mouth's blockage 60 um deeper
     - 35,956
     - +0.250
     - +0.289
     - 37
   * - ``e2_mouth`` with A's pins (E's settings)
     - 
     - 35,862
     - +0.132
     - +0.404
     - 5 (3 edges of one track at the end)
   * - ``e4_no_mouth``
     - A's pins, no blockage
     - 35,828
     - +0.465
     - +0.503
     - 6
   * - ``e3_mouth_metal2``
     - A's pins, blockage and Metal2 adjustment 0.55
     - 35,862
     - +0.132
     - +0.419
     - 2
   * - ``e5_hits1_edge``
     - A's pins, blockage and a strip along the west edge of ``hits1``
     - 35,815
     - +0.012
     - +0.589
     - 3

- The first route crowds the mouth of the north opening (at 1447, 482 um and 1361, 461 um), where the cells that six lines add around the hit stores meet the routes that leave the opening for the channel: 133 gcells over full against A's 41.
- Shared ties took about 1,000 cells off the SRAM pin edges and helped a little. Routability-driven placement had no room to swell cells and made it worse, as in C. A soft blockage over the mouth (``place_soft_blockages``, x 1290 to 1467 um, y 440 to 500 um) moved the routes through it and left 2 tracks. A deeper one pushed the cells into the channel and overflowed there.
- With A's pins, which the drop-in needs, the same settings leave 3 gcell edges over by one track each at the end of the flow's global route: two vertical ones at the south-west corner of ``hits1``, where the ingress's write data climbs past the hit store, and one horizontal one in the south opening. A strip along ``hits1`` moved them to the corner of ``bank6``; more of Metal2 to the router left 2, at the cost of a slower detailed route. We kept A's router settings. The item stands in ``signoff/pending``; the detailed route is clean.

Paths that six lines lengthen
-----------------------------

From ``make timing-place`` (placed, estimated wires, ideal clocks) and ``make timing-final`` (routed, extracted, propagated clocks), slow corner, A from run 28's build and E from run 30's. Each figure is the worst setup slack between the named registers, with the cells on that path between the two registers.

.. list-table::
   :header-rows: 1

   * - Path
     - A placed
     - E placed
     - A routed
     - E routed
   * - line-offset select, ``u_refit.hit_x_q`` to ``u_refit.line_offset_q``
     - +0.629 ns, 28 cells
     - +0.622 ns, 27 cells
     - +1.164 ns, 26 cells
     - +1.001 ns, 24 cells
   * - nearest-line select, ``u_refit.distance_q`` to ``u_refit.nearest_q`` and ``d_min_q``
     - +4.762 ns, 14 cells
     - +3.681 ns, 16 cells
     - +4.598 ns, 15 cells
     - +3.240 ns, 16 cells
   * - list merge, ``u_peak.ranked_q`` and ``list_q`` to ``u_peak.list_q``
     - +1.424 ns, 31 cells
     - +0.132 ns, 33 cells
     - +1.242 ns, 30 cells
     - +0.717 ns, 33 cells

The line-offset select, A's worst logic path at placement in run 8, did not grow: synthesis builds the six 16:1 selects side by side, so K adds load on the offset bits but no level. The nearest-line select lost about 1.1 to 1.4 ns to one more compare level and still has over 3 ns. The list merge, eight candidates into six entries, is the one that binds: it is E's worst path at placement and after routing, and the worst three setup paths of sign-off end in ``u_peak.list_q``. It meets with 0.72 ns routed, so no RTL change was made.

Figures of runs 30 and 31
-------------------------

Run 31 rebuilt run 30's layout to the byte, so the layout figures are the same; the bench figures are run 31's, with E's bench patch, and its workload of six-line frames raised the power from 65.06 to 65.14 mW. Slow corner unless named:

- Setup +0.809 ns (func, slow), hold +0.048 ns (func, fast); shift +6.824 and +0.082 ns.
- Power 65.14 mW at the typical corner, IR drop 0.13% on VDD (1.57 mV) and 0.12% on VSS (1.44 mV) at A's 108 feed points a rail.
- DRC with the kit's extra rules: 0; LVS clean; router violations 0; wire length 1,997,000 um (A 1,837,230).
- Placed cells 35,862 at placement and 37,337 at the end (estimate about 39,000), 643,161 um2 of cells (A 569,823). Starting utilization 59.73% and final 66.06% of the core less the macros (estimates 60.7% and 68.3%; A 52.02% and 58.53%).
- Clock: ``clk`` register skew 0.216 ns and insertion 1.710 ns, ``pclk`` 0.013 and 0.435 ns (targets 0.25 and 2.5 ns).
- Spares 14,776 um2, 2.35% of the other cells, in 50 groups over all four quarters of the length, with groups beside the refit's ``d_min`` registers (8.1 um) and the register file (2.4 um).
- Equivalence: E's routed netlist proved equal to E's RTL copy (``make STEPPING=e e-equiv``), and the same proof against K = 6 without B's patch found a difference (``e-equiv-catches``).
- Abstract: E's LEF equals A's in all 172 pins, 278 pin shapes and 6 obstruction shapes (``make STEPPING=e e-lef``); the antenna figures of 152 pins differ, as they follow each layout's own wiring. The comparison fails on E's LEF with ``hit_valid`` one site east (``e-lef-catches``).
- Bench: throughput 1,551 and 2 cycles with every workload frame giving six clusters; coverage 99.7% of lines and 99.6% of branches; mutants 27 of 30 and 16 of 20 in control logic, with A's survivors (14, 18, 19, 93, 95, 101, 105); the flag's unit bench passed.
- RTL check: 264 of 17,556 compare points rest on 20,000 random cycles (A: 235 of 15,696), among them the peak finder's ``ranked_q``.
- The slack at ``u_refit.accumulate_q`` is 5.212 ns. It is reported and not judged, since the cut is in E's RTL (design review, E1).

Verdict lines of E's whole run in run 31 (``signoff run signoff/clutha_htc_e.toml --record``), in the command's order::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  placement    3 of 3 items passed, 8 s
  PASS  grid         7 of 7 items passed, 16 s
  PASS  structure    6 of 6 items passed, 18 s
  PASS  antenna      1 of 1 items passed, 26 s
  PASS  crossings    6 of 6 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 497 s
  PASS  parasitics   3 of 3 items passed, 532 s
  PASS  electrical   19 of 19 items passed, 532 s
  PASS  corners      12 of 12 items passed, 532 s
  PASS  slack        42 of 42 items passed, 532 s
  PASS  constrained  19 of 19 items passed, 592 s
  PASS  clocks       16 of 16 items passed, 592 s
  PASS  exceptions   3 of 3 items passed, 592 s
  PASS  macros       11 of 11 items passed, 592 s
  PASS  sdc          21 of 21 items passed, 592 s
  PASS  routing      6 of 6 items passed, 600 s
  PASS  bench        16 of 16 items passed, 600 s
  PASS  coverage     3 of 3 items passed, 604 s
  PASS  lvs          11 of 11 items passed, 732 s
  PASS  rtl          7 of 7 items passed, 821 s
  PASS  mutants      2 of 2 items passed, 843 s
  PASS  gatesim      24 of 24 items passed, 1021 s
  PASS  power        4 of 4 items passed, 1204 s
  PASS  ir           2 of 2 items passed, 1292 s
  PASS  drc          3 of 3 items passed, 1559 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared

Worst paths of run 31
---------------------

From the sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), read by ``scripts/worst_paths.py``::

  func, setup, slow corner
    +0.809 ns  clk          u_peak.ranked_q[159]$_DFF_PP0_ -> u_peak.list_q[166]$_DFFE_PP0P_
    +0.862 ns  clk          u_peak.ranked_q[158]$_DFF_PP0_ -> u_peak.list_q[149]$_DFFE_PP0P_
    +0.868 ns  clk          u_peak.ranked_q[158]$_DFF_PP0_ -> u_peak.list_q[151]$_DFFE_PP0P_
  shift, setup, slow corner
    +6.824 ns  path delay   u_cdc.held_hit_thr_q[7]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[7]$_DFFE_PN0P_
    +6.834 ns  path delay   u_cdc.held_hit_thr_q[10]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[10]$_DFFE_PN0P_
    +6.844 ns  path delay   u_cdc.held_hit_thr_q[11]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[11]$_DFFE_PN0P_
  func, hold, fast corner
    +0.048 ns  clk          u_ingress.write_data_q[0]$_DFF_P_ -> u_hits1.u_sram
    +0.074 ns  clk          u_ingress.write_data_q[25]$_DFF_P_ -> u_hits0.u_sram
    +0.079 ns  clk          u_ingress.write_data_q[2]$_DFF_P_ -> u_hits1.u_sram
  shift, hold, fast corner
    +0.082 ns  clk          spare_grid7_13 -> u_peak.ranked_q[20]$_DFF_PP0_
    +0.083 ns  clk          g_bank[3].u_update.op_address_q[3]$_DFF_P_ -> g_bank[2].u_update.history1_data_q[15]$_DFF_P_
    +0.085 ns  clk          spare_grid31_13 -> u_peak.half_q[87]$_DFF_P_

The worst functional hold path is the write data into ``hits1``, as in A and D (A: +0.089 ns into ``hits0``).

E against A
-----------

Both from run 31 (A's layout equals release 1.0's), slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - E
   * - synthesized cells
     - 26,867
     - 31,274
   * - cells at the end (without fill)
     - 33,445
     - 37,337
   * - cell area (um2)
     - 569,823
     - 643,161
   * - starting utilization
     - 52.02%
     - 59.73%
   * - final utilization
     - 58.53%
     - 66.06%
   * - setup, func (ns)
     - +0.982
     - +0.809
   * - hold, func, fast (ns)
     - +0.089
     - +0.048
   * - power, typical (mW)
     - 63.80
     - 65.14
   * - IR drop, VDD
     - 0.115%
     - 0.13%
   * - ``clk`` skew and insertion (ns)
     - 0.125, 1.611
     - 0.216, 1.710
   * - wire length (um)
     - 1,837,230
     - 1,997,030
   * - global-route overflow
     - 0
     - 3 edges of one track
   * - router violations, DRC with extra rules
     - 0, 0
     - 0, 0

Not checked for E, as for A: metal density against the kit's rules, glitch power, the SRAM insides, nominal RC beyond the corner scaling, and power at the slow and fast corners, which sign-off does not give. The clock gate bench (``make gating``) runs on A's and B's RTL and not on E's copy, whose clock gates are the same modules.

Weaknesses found
----------------

- The released bench (``tb/``) fails at ``+test=random +seed=7`` on E's RTL with a false miss: a frame whose result depends on a control write in flight has two model results, and the allowance for the counters' old value keeps only the first. Sign-off runs seeds 1 and 2, which do not reach it. The bench is left as released; the fix is to accept either result of the previous frame.
- E's random run reaches six lines only in some frames; the six-line cases stand in the peaks, stall, reset and workload runs at the default seed. The new runs passed at seeds 2 to 7 in the simulator.
- The list merge is E's tightest path (+0.72 ns routed), and the global route leaves 3 single tracks (``signoff/pending``).

