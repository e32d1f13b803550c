Release sign-off of A and B
===========================

Run 18 is ``make signoff`` at commit a93c4e7, started with an empty ``build/`` at 05:24 and ended at 06:17 (53 minutes). It built A from the RTL to GDS and its views, ran A's whole sign-off with ``--record``, our own checks, the B ECO, B's views and checks, and B's whole sign-off with ``--record``. The make exited 0. The verdicts::

  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS clutha_htc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  frozen       6 of 6 items passed, 121 s
  PASS  mutants      2 of 2 items passed, 917 s
  SIGNOFF PASS clutha_htc_b: 30 passed; not applicable: rebuilt, levels, faults, record

A's goals include the outline, ``die_area_um2`` at 1,872,573 against at most 1,872,600. ``runs/signoff.csv`` was written by both runs and holds the same values as before, since the layouts are the same as those of runs 16 and 17.

Run 19 is ``make release`` on the same build (06:20 to 06:52), the release bars of both configurations::

  SIGNOFF PASS clutha_htc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS clutha_htc_b: 31 passed; not applicable: rebuilt, levels, faults

A release counts the testbench of the design description alone, so B's unit bench of the flag did not count, and the flag's order rule was judged by the top-level bench's ``apb`` run. The release runs judged the record against ``runs/signoff.csv`` and passed it. They ran DRC without the kit's extra rules (590 rules), which the sign-off command leaves out at a release of over 10,000 cells; run 18 ran all 862 rules on both layouts and found 0 markers.

Worst paths
-----------

From the sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), read by ``scripts/worst_paths.py``. A::

  func, setup, slow corner
    +0.982 ns  clk          u_hits1.u_sram -> u_refit.hit_energy_q[6]$_DFF_P_
    +1.042 ns  clk          u_hits1.u_sram -> u_refit.hit_y_q[6]$_DFF_P_
    +1.079 ns  clk          u_hits1.u_sram -> u_refit.hit_x_q[4]$_DFF_P_
  shift, setup, slow corner
    +6.425 ns  path delay   u_cdc.held_peak_thr_q[11]$_DFFE_PN1P_ -> u_cdc.xdom_peak_thr_q[11]$_DFFE_PN1P_
    +6.749 ns  path delay   u_cdc.held_hit_thr_q[6]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[6]$_DFFE_PN0P_
    +6.770 ns  path delay   u_cdc.held_hit_thr_q[5]$_DFFE_PN0P_ -> u_cdc.xdom_hit_thr_q[5]$_DFFE_PN0P_
  func, hold, fast corner
    +0.089 ns  clk          g_bank[2].u_update.write_data_q[8]$_DFF_P_ -> u_bank2.u_sram
    +0.091 ns  clk          scan_in[5] -> u_cdc.snap_req_q$_DFFE_PN0P_
    +0.092 ns  clk          g_bank[3].u_update.write_data_q[0]$_DFF_P_ -> u_bank3.u_sram
  shift, hold, fast corner
    +0.091 ns  clk          scan_in[5] -> u_cdc.snap_req_q$_DFFE_PN0P_
    +0.101 ns  clk          g_bank[5].u_update.op_address_q[3]$_DFF_P_ -> u_vote.source_energy_q[65]$_DFF_P_
    +0.103 ns  clk          g_bank[5].u_update.stage1_energy_q[2]$_DFF_P_ -> u_vote.transport_energy_q[60]$_DFF_P_

B has the same three setup paths in each mode within 8 ps (+0.983, +1.042, +1.077 ns in func; +6.427 ns first in shift) and hold from +0.089 ns in both modes. The hit store read into the refit binds setup, and the bank write data into the SRAMs binds hold. In shift the worst setup path is a crossing bus under its 8 ns maximum delay.

Clocks
------

From ``make check-clock clock-corners`` on A's routed database with its extracted parasitics, every register clock pin, without OCV derates. The targets are judged at the slow corner only.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``pclk`` insertion (ns)
     - ``pclk`` skew (ns)
   * - slow
     - 1.486 to 1.611
     - 0.125
     - 0.429 to 0.439
     - 0.009
   * - typical
     - 0.944 to 1.007
     - 0.063
     - 0.273 to 0.280
     - 0.007
   * - fast
     - 0.636 to 0.673
     - 0.037
     - 0.180 to 0.188
     - 0.008

Own checks
----------

Every own check of run 18 passed, and each of its runs on a bad input failed as it must:

- ``check-clock`` (above) and ``check-final``: 4.000:1, final utilization 58.53%, spares 2.29%, 0 decap cells, the ``scan_en`` tree, 7.305 ns at the B cut's register in A.
- ``scan-shift`` through all eight chains of the final netlist and ``xcheck``, the four-state reset run.
- ``gating``: the clock gate bench passed on A and B, and failed with each of the three gates held open on both.
- ``views-check``: 54 rows of the slow views against the routed port timing, 0 misses.
- B: the ECO used 22 and 13 spare cells (``b-gates-catches`` shows a limit of 20 stops it), ``b-equiv`` proved B's netlist equal to the patched RTL, ``b-xor`` found no difference in the 10 layers below Metal1, ``b-lef`` found the abstracts equal, ``b-flag`` passed, and the cut path keeps 2.565 ns in B and 7.305 ns in A.
- ``b-masks``: B changes Metal2 to Metal5 and Via1 to Via4. Metal1, TopVia1, TopMetal1 and every base layer are the same. B draws 31 more Metal1 shapes, all inside A's Metal1, so the Metal1 mask does not change.
- ``density``: metal density per layer, given in the integration notes. This is a figure only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (A)
     - Run 17 (B)
     - Run 18, A
     - Run 18, B
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (mutants)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - checks passed
     - 29
     - 29
     - 29
     - 30
   * - mutants, all modules
     - 26 of 30
     - 25 of 30
     - 27 of 30
     - 26 of 30
   * - mutants, control logic
     - 15 of 20
     - 15 of 20
     - 16 of 20
     - 16 of 20
   * - setup slack (ns)
     - +0.982
     - +0.983
     - +0.982
     - +0.983
   * - hold slack (ns)
     - +0.089
     - +0.089
     - +0.089
     - +0.089
   * - IR drop
     - 0.115%
     - 0.115%
     - 0.115%
     - 0.115%
   * - power (mW)
     - 63.8
     - 63.8
     - 63.8
     - 63.8
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
   * - outline goal
     - not set
     - not set
     - 1,872,573 um2, met
     - 1,872,573 um2, met

The layouts are the same as before, rebuilt from an empty ``build/``. What moved is the testbench (the counter edge checks and B's flag order at the top level) and the limits (the outline goal).

Review findings
---------------

- The integration notes said the pins were on Metal2 to Metal4. The layout has the north and south pins on Metal2 and the west pins on Metal3, and the notes now say so.
- Fill and density are left to the chip, and the integration notes give the block's own density per layer from the final GDS.
- The rtl check leaves compare points to random cycles. One sign-off run with ``--only rtl`` and ``patience = 4`` (a copy of A's configuration, on the layout of run 16) proved every ranking register of the peak finder, but left 157 other points undecided, in the refit's products (``u_refit.term_*``, ``nearest_*``, ``line_offset_q``) and ``u_vote.source_address_q``. The points did not close, so the configuration keeps its default patience and the note stays: run 18 left 235 of 15,696 points of A, and 232 of 15,798 of B, to 20,000 random cycles with no difference.
- Every run now has one number in the index. Partial runs of the sign-off command (``--only``) are named by their checks and commit, not numbered.

Not checked
-----------

- Glitch power: the activity comes from a run without cell delays.
- The inside of the SRAMs in DRC and LVS.
- The extraction is nominal, and the slow and fast corners scale its capacitance by 1.12 and 0.88.
- P5 as the counters' edge, which needs a synchronizer that takes the toggle one edge late, cannot happen in a simulation without timing.
- The ``scan_en`` rule of the clock gates (every gate open in shift) and a reset in the middle of traffic are not in the gate bench.
