B stepping
==========

The B stepping is an ECO on the routed A database of run 16 (``flow/eco_b.tcl``). Its RTL is A's with ``eco/b_stepping.patch`` applied, and its testbench A's with ``eco/b_bench.patch``, which adds the distance cut to the ``controls`` run and the saturation flag to the ``apb`` run. The gate mapping is ``eco/b_stepping_gates.tcl``.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - Mapping
   * - distance cut
     - 22 (limit 30)
     - a MUX2 for bit 0 and an XOR2 and MUX2 per higher bit give d_min > cut; two NOR4 and a NAND2 give cut != 0; an A21OI drives the accumulate enable's D. A NOR2 and an inverter keep the refit's clock gate open on the cycle after a cut last hit.
   * - saturation flag
     - 13 (limit 30): 2 spare flops and 11 gates
     - a spare flop delays the counters' load pulse a ``pclk`` cycle; four NOR4 and a NAND4 test the new count for nonzero; a NAND2, a MUX2, an A21OI and an inverter make the sticky flag, set winning over clear; an A21OI and an inverter merge it into read data bit 0
   
The first mapping of the cut hung the refit: with the last hit of a frame cut, the accumulate enable stayed low, the refit's clock gate closed and its done flag was never clocked. The B testbench caught the hang, and the two extra cells keep the gate open for that cycle. Both flag flops are on one ``pclk`` leaf of A's tree, and every signal they use is already in the ``pclk`` domain, so B adds no crossing and no constraint.

Results of the ECO on run 16's database:

- Placement, clock tree, pins and outline unchanged: the sign-off command's frozen check passed (0 cells added, removed, resized or moved; 94 nets rerouted).
- Our XOR of the ten layers below Metal1, contacts included, between A's and B's GDS found no difference. It fails on a B GDS with one cell moved by 0.48 um, and on A's GDS given as B's.
- The B netlist is proved equal to the patched RTL (and not equal to A's RTL).
- Timing at the slow corner, routed and extracted (``make b-timing``):

.. list-table::
   :header-rows: 1

   * - Path into ``u_refit.accumulate_q/D``
     - A
     - B
   * - from ``u_refit.nearest_valid_q``
     - 7.305 ns
     -
   * - from ``u_refit.d_min_q``
     -
     - 3.589 ns
   * - from ``u_refit.cut_q``
     -
     - 2.565 ns

A keeps more than the 4.5 ns that review finding R5 asked for. B's worst path starts at the cut copy, which lies about 1 mm west of ``d_min_q``, and still meets with 2.6 ns. The block's worst slack is 0.979 ns and hold 0.085 ns in both steppings.

Run 14, the first whole sign-off run of B (02:00 to 02:55, at the same time as an A run), passed 28 checks, frozen, equiv, rtl, drc, lvs, slack and gatesim among them. It failed exceptions, because it read the functional constraints before the unmatched ``scan_out`` exception was removed, mutants at 24 of 30, and record. Of the six surviving mutants of B's draw, five are A's survivors. The sixth, a bit of the fourth list entry in the peak finder's merge, is drawn for B and not for A, since B's changed files change the draw over all modules.

Run 17 was the second whole run of B (03:36 to 04:00, with ``--record``), on the B database built from run 16's A database and with the current testbench::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL clutha_htc_b (not signed off): 29 passed; failed: mutants

The testbench now caught survivor 12, which the first run had missed because its B testbench was built before the test-mode SRAM check existed. Survivor 25 is a mux of the peak finder's list merge whose select can never be true (the fourth entry is never placed in the third slot), and its proof stopped at the limit of 8 frames. The same corruption on a reachable path, entry 3 kept in its own slot with a value bit cleared, is caught by the ``peaks``, ``random``, ``workload`` and ``frames`` runs, so no new test would add anything. The mutants item stood in the pending list with this reason until the counter edge checks caught survivors 5 and 94 (see the mutants record), which brought B's draw to 26 of 30.
