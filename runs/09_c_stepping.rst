C stepping: area recovery on a smaller 4:1 outline
==================================================

The C stepping is A's RTL, byte for byte, with A's clocks, modes, port budgets, layers, grid, spares and test, on a 4:1 die under the goal of 1,685,000 um2 (``clutha_htc_c``). Its settings are ``flow/settings_c.tcl``, read after A's; its build folder is ``build/flow_c`` (``make STEPPING=c ...``). The plan and its reasons are in the specification (Clutha-HTC specification, Floorplan, C stepping). A and B are unchanged: ``make release-layouts`` compares their rebuilt final DEF and GDS with the digests of release 1.0 (``runs/release_1.0.sha256``), and ``make release-layouts-catches`` shows the comparison failing on a cell moved by one site and on one GDS point moved by one unit. The scripts that C shares with A (floorplan, placement, stitching, clock tree) take C's changes only from settings that A does not set, and a rebuild of A with them (the tree's pass setting aside, which A leaves at two) gave the released digests before commit d32d015; ``make signoff`` checks it on every run. C's own layout is held the same way from release 1.1 on: ``runs/release_1.1.sha256`` holds the digests of its final DEF and GDS, which runs 21, 22 and 24 rebuilt identically, and C's leg of ``make signoff`` compares its rebuild with them (``make STEPPING=c c-release-layout``) and shows the comparison failing on a moved cell and a moved point (``c-release-layout-catches``). Both targets came after run 24, at commit c713194; run 26 ran them in a whole ``make signoff``: 0 misses, and the catch run missed both files as it must.

Area budget by source
---------------------

From ``scripts/area_budget.py`` on each stage's DEF: A from run 18's build (commit a93c4e7), C from the build of run 21 (commit 803f34b). Cell area in um2, without fill and macros.

.. list-table::
   :header-rows: 1

   * - Source
     - A, scan-replaced
     - A, final
     - A growth
     - C, final
     - C growth
     - What C changed
   * - flops (scan)
     - 295,876
     - 296,137
     - +261
     - 296,145
     - +269
     - 
   * - other logic
     - 210,445
     - 201,814
     - -8,631
     - 202,055
     - -8,390
     - 
   * - tie cells
     - 73
     - 9,986
     - +9,913
     - 2,344
     - +2,271
     - shared ties at the SRAMs, eight pins a cell (1,374 to 323 cells)
   * - spares
     - 0
     - 12,782
     - +12,782
     - 12,782
     - +12,782
     - kept: 2 to 3% is a requirement, and B needs them
   * - repair buffers
     - 0
     - 28,715
     - +28,715
     - 29,232
     - +29,232
     - 
   * - hold buffers
     - 0
     - 3,681
     - +3,681
     - 3,890
     - +3,890
     - 
   * - port and SRAM output buffers
     - 0
     - 1,767
     - +1,767
     - 1,931
     - +1,931
     - 
   * - clock tree
     - 0
     - 14,940
     - +14,940
     - 13,804
     - +13,804
     - shorter trunk on the narrower die
   * - total
     - 506,394
     - 569,823
     - +63,429
     - 562,183
     - +55,789
     - 

A's growth was led by the repairs of timing-driven placement (about 30,200 um2 of buffers in place of 9,600 of synthesized buffers and gates, mostly for the kit's fanout limit of 8), the spares, the clock tree and the tie cells that the repair gave each tied SRAM pin. Only the ties and part of the tree came off by a better setting; the repairs serve limits that stay. No constraint was loosened.

Floorplan trials
----------------

Each trial is a settings file in ``flow/trials``, read after C's, and reported by ``make STEPPING=c c-trial TRIAL=flow/trials/NAME.tcl`` at commit 803f34b; A's figures at the same stages come from ``make trial-report`` on A's build of the same commit. "Placement" is the placed, stitched database with ideal clocks and the SRAM clock pins set 0.5 ns ahead of the registers, as the tree puts them; its global route is unrepaired. "Global route" is the flow's own stage after the tree and its repairs. Overflow is the router's, in tracks over the adjusted capacity, summed over gcell edges; "largest" is the worst gcell of the map drawn by ``scripts/congestion_map.py``, our own estimate from the route guides (demand over track capacity after the router's adjustments, 7.2 um gcells). The placer's own overflow ranks nothing and is not listed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um2)
     - Start util.
     - Placed cells
     - WNS placed (ns)
     - WNS placed, routed (ns)
     - Overflow placed
     - Channel mean / largest
     - WNS global route (ns)
     - Overflow global route
   * - A, run 18's settings
     - 1,872,573
     - 52.02%
     - 32,121
     - +0.361
     - +0.566
     - 1
     - 0.427 / 1.118
     - +1.093
     - 0
   * - 1, diagonal openings (``c1_diagonal``)
     - 1,671,073
     - 65.34%
     - 31,928
     - +0.459
     - +0.606
     - 41
     - 0.491 / 1.215
     - +0.843
     - 25
   * - 2, openings aligned west of the middle (``c2_aligned``)
     - 1,671,073
     - 65.34%
     - 31,831
     - +0.457
     - +0.520
     - 19
     - 0.495 / 1.264
     - +0.765
     - 34
   * - 1 with shared ties (``c1_ties``)
     - 1,671,073
     - 65.34%
     - 30,924
     - +0.465
     - +0.555
     - 40
     - 0.486 / 1.312
     - +0.701
     - 47
   * - 1 with Metal3 adjustment 0.4 (``c1_metal3``)
     - 1,671,073
     - 65.34%
     - 31,928
     - +0.459
     - +0.594
     - 25
     - 0.470 / 1.237
     - +0.827
     - 28
   * - 1 with shared ties and straps at 100.8 um (``c1_ties_straps``)
     - 1,671,073
     - 65.34%
     - 30,929
     - +0.473
     - +0.608
     - 33
     - 0.487 / 1.191
     - +0.704
     - 32
   * - 1 with shared ties, density 0.82, routability (``c1_ties_density``)
     - 1,671,073
     - 65.34%
     - 30,798
     - +0.403
     - +0.480
     - 61
     - 0.491 / 1.288
     - +0.772
     - 69
   * - 3, central column with shared ties, two tree passes (``c3_two_passes``)
     - 1,671,073
     - 65.34%
     - 30,782
     - +0.584
     - +0.570
     - 26
     - 0.496 / 1.191
     - +0.837
     - 26
   * - 3 as chosen, three tree passes (``flow/settings_c.tcl``)
     - 1,671,073
     - 65.34%
     - 30,782
     - +0.584
     - +0.570
     - 26
     - 0.496 / 1.191
     - +0.846
     - 15

What each trial showed:

- Trial 1 put the peak finder into the north opening and the refit into the south one, one diagonal apart. The router's overflow sat in a column of gcells at the north opening's east corner (x about 1,325 um, y 338 to 446 um), where the traffic between the opening and the east half (vote transport, peak list, hit energies into the refit) goes down into the channel under the hit store.
- Trial 2 aligned the openings west of the middle. The overflow moved to the column's two edges (x 842 and 1,324 um) and grew after the repairs.
- The cause trials on trial 1's arrangement: shared ties took 1,050 cells off the SRAM pin edges and 7,600 um2 off the area, but did not lower the overflow; more of Metal3 to the router only moved the overflow to Metal2; TopMetal1 straps at twice the pitch moved it by no gcell, so the straps' via stacks are not its cause; a higher density with routability-driven placement made it worse (the placer had already raised the density to its least feasible 0.78, so it had no room to swell cells).
- Trial 3 put both openings one above the other near the middle of the die, with the two hit stores side by side west of the hit pins, next to the refit. It gave the best slack at placement and the least overflow, which sits at the hit store's east corner where the column meets the channel. Its first clock tree left the refit's and the peak finder's gates 0.13 to 0.18 ns early and the register skew at 0.255 ns; a third balancing pass gave 0.177 ns and cut the overflow from 26 to 15.

Trial 3 is C's floorplan. Zero global-route overflow was not reached in three arrangements and four cause trials; the item stands in ``signoff/pending`` with its best figure, 15 tracks on edges that all keep free tracks, and the detailed route of every trial was clean (0 violations).

How much further the die could shrink: each row less takes about 19,400 um2 off the core (3.78 um of height and 15.12 um of width at 4:1), which adds about 1.9 points to the final utilization: 74.4% at 168 rows, about 80% at 165 (1,594,000 um2). The macro rows would still fit a core down to about 2,280 um wide (the north row's five macros, gaps and the 160 um hit pin window), about 151 rows, so the row length does not bind; nor does timing (+0.69 ns). What stops the die first is the channel's routing, which already overflows at the column's corner at 72.5%, and then the cell area itself. The goal was met with 13,927 um2 to spare and was not chased further.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Verdict
   * - 20
     - d32d015
     - first whole sign-off run of ``clutha_htc_c`` (skew 0.255 ns by our own check)
     - SIGNOFF FAIL: the record check had no row yet; 29 other checks passed
   * - 21
     - 803f34b
     - whole run with ``--record`` on the chosen floorplan
     - SIGNOFF PASS clutha_htc_c, 29 checks passed, outline goal met

   * - 22
     - b541c3d
     - ``make signoff`` from an empty ``build/``: A, B, the release layout comparison, then C's leg
     - A: SIGNOFF PASS clutha_htc (29 checks); B: SIGNOFF PASS clutha_htc_b (30 checks); A's and B's final DEF and GDS equal to release 1.0's digests, and the comparison failed on the moved cell and point as it must; C: SIGNOFF ERROR, since the sign-off command refuses a row of ``signoff/pending`` under C's name that names none of its checks. C's own checks all passed, and C's final DEF equals run 21's.
   * - 23
     - 3a67d62
     - C's whole sign-off run with ``--record`` on run 22's C build, the pending row keyed as the project's own
     - SIGNOFF PASS clutha_htc_c, 29 checks passed, outline goal met
   * - 24
     - 98e0a6d
     - ``make signoff`` from an empty ``build/``: A, B, the release layout comparison, then C's leg; 84 minutes, exit 0
     - A: SIGNOFF PASS clutha_htc (29 checks); B: SIGNOFF PASS clutha_htc_b (30 checks); A's and B's final DEF and GDS equal to release 1.0's digests, and the comparison failed on the moved cell and point as it must; C: SIGNOFF PASS clutha_htc_c (29 checks, outline goal met). Every own check of A, B and C passed, each with its run on a bad input. C's final DEF equals run 21's (SHA-256 d5f1f3b8...), and the sign-off command's ``--record`` left C's row of ``runs/signoff.csv`` unchanged.
   * - 25
     - 8737631
     - ``make release`` on run 24's build: the release bars of A, B and C, one whole run after another
     - SIGNOFF PASS clutha_htc (30 checks), clutha_htc_b (31), clutha_htc_c (30, the record among them); DRC without the kit's extra rules, which the command leaves out of a release of over 10,000 cells
   * - 26
     - 9efaf86
     - ``make signoff`` from an empty ``build/``, C's leg now with the comparison against release 1.1's digests; 82 minutes, exit 0
     - SIGNOFF PASS clutha_htc (29 checks), clutha_htc_b (30), clutha_htc_c (29, outline goal met); A's and B's layouts equal to release 1.0's digests and C's to release 1.1's, each comparison seen failing on a moved cell and point; every own check passed with the same figures as run 24

Run 24 is the one clean ``make signoff`` that signs off all three levels in one pass. It rebuilt C's layout unchanged, so the figures below, read from run 21's reports, are run 24's as well; the own checks' figures were read again from run 24's log and are the same.

Figures of run 21 (``build/signoff_c_try``), slow corner unless named:

- SIGNOFF PASS clutha_htc_c: 29 passed; not applicable: frozen, rebuilt, levels, faults, record.
- Die 2585.28 x 646.38 um, 1,671,073 um2 (goal 1,685,000); core 2570.88 x 638.82 um.
- Setup +0.692 ns (func, slow), hold +0.072 ns (func, fast); shift +6.609 and +0.098 ns.
- Power 63.13 mW, IR drop 0.127% (1.53 mV) with the chip's feed points at both ends of each TopMetal1 strap.
- DRC with the kit's extra rules: 0; LVS clean; router violations 0; wire length 1,660,097 um.
- RTL check of the final netlist: 238 of 15,696 compare points rest on 20,000 random cycles rather than a proof (A: 235 of 15,696), as in runs 23 and 24. Read from the command's list of undecided registers in run 24: 38 bits of the peak finder's ranking, 64 of the vote's source addresses and 136 of the refit's registers.
- Own checks at commit 803f34b: die 4.000:1; starting utilization 65.34%; final 72.51% (ceiling 73%); spares 2.33% of the other cells, 43 groups over all quarters; skew 0.177 ns and insertion 1.655 ns (slow); slack at ``u_refit.accumulate_q`` 7.306 ns (at least 4.5 for B); scan shift through all eight chains of the final netlist and the four-state reset run pass; the views agree with the routed layout within 5 ps on every row.

Worst paths of run 21
~~~~~~~~~~~~~~~~~~~~~

From the sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), read by ``scripts/worst_paths.py``::

  func, setup, slow corner
    +0.693 ns  clk          u_hits0.u_sram -> u_refit.hit_y_q[3]$_DFF_P_
    +0.728 ns  clk          u_vote.x_q[2]$_DFFE_PP_ -> u_vote.source_address_q[43]$_DFF_P_
    +0.735 ns  clk          u_hits1.u_sram -> u_refit.hit_energy_q[7]$_DFF_P_
  shift, setup, slow corner
    +6.609 ns  path delay   u_cdc.held_hit_thr_q[6]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[6]$_DFFE_PN0P_
    +6.848 ns  path delay   u_cdc.held_hit_thr_q[5]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[5]$_DFFE_PN0P_
    +6.854 ns  path delay   u_cdc.held_hit_thr_q[3]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[3]$_DFFE_PN0P_
  func, hold, fast corner
    +0.072 ns  clk          u_ingress.write_data_q[21]$_DFF_P_ -> u_hits1.u_sram
    +0.086 ns  clk          u_ingress.write_data_q[24]$_DFF_P_ -> u_hits0.u_sram
    +0.089 ns  clk          u_ingress.write_data_q[23]$_DFF_P_ -> u_hits0.u_sram
  shift, hold, fast corner
    +0.098 ns  clk          g_bank[4].u_update.op_energy_q[5]$_DFF_P_ -> u_vote.transport_energy_q[54]$_DFF_P_
    +0.101 ns  clk          g_bank[4].u_update.op_energy_q[4]$_DFF_P_ -> u_vote.transport_energy_q[48]$_DFF_P_
    +0.107 ns  pclk         apb_pwdata[5] -> u_regs.apb_pwdata_q[5]$_DFF_PP0_

As in A, the hit store read into the refit binds setup; hold binds at the hit stores' write data.

Clocks of C
~~~~~~~~~~~

From ``make STEPPING=c check-clock clock-corners`` at commit 803f34b, every register clock pin, without OCV derates; judged at the slow corner only.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - SRAM clock lead (ns)
     - ``pclk`` insertion (ns)
     - ``pclk`` skew (ns)
   * - slow
     - 1.477 to 1.655
     - 0.177
     - 0.376 to 0.611
     - 0.404 to 0.422
     - 0.017
   * - typical
     - 0.932 to 1.039
     - 0.107
     - 0.236 to 0.383
     - 0.251 to 0.262
     - 0.011
   * - fast
     - 0.625 to 0.695
     - 0.070
     - 0.158 to 0.253
     - 0.164 to 0.172
     - 0.008

C against A
-----------

A from run 18 (commit a93c4e7), C from run 21 (commit 803f34b).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - C
   * - die (um2)
     - 1,872,573 (2736.96 x 684.18)
     - 1,671,073 (2585.28 x 646.38), 10.76% smaller
   * - core (um2)
     - 1,840,840 (2720.64 x 676.62)
     - 1,642,330 (2570.88 x 638.82)
   * - cell area (um2)
     - 569,823
     - 561,967
   * - placed cells (sign-off)
     - 33,445
     - 32,519
   * - starting / final utilization
     - 52.02% / 58.53%
     - 65.34% / 72.51%
   * - WNS setup, slow (ns)
     - +0.982
     - +0.692
   * - hold, fast (ns)
     - +0.089
     - +0.072
   * - power (mW)
     - 63.80
     - 63.13
   * - IR drop
     - 0.115%
     - 0.127%
   * - wire length (um)
     - 1,837,230
     - 1,660,097
   * - DRC (with extra rules)
     - 0
     - 0
   * - global-route overflow
     - 0
     - 15 (open)
