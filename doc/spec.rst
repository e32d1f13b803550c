Clutha-HTC specification
========================

Clutha-HTC is the Hough-transform shower clusterer of one calorimeter sector of the trigger ASIC. Hits of a time frame vote into sixteen angles of 256 offsets, a peak finder keeps the K strongest lines, and a second pass assigns every hit to its nearest line and sums its energy moments. It is one flat block in IHP SG13G2 at 120.24 MHz, with eight accumulator banks and two hit stores as SRAM macros. What is seen at the ports and registers is specified in the interface note (Clutha-HTC interface); this note is the plan behind it: units, pipeline, sizes, floorplan, clocking, power, test and the B, D and E steppings.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - bank (x8)
     - ``clutha_bank``
     - read, same-bin forwarding, saturating add and write of one bank; clear and read-out in the scan
   * - vote generator
     - ``clutha_vote``
     - sixteen offsets a hit, two votes a bank per hit, two register stages of transport to the banks
   * - peak finder
     - ``clutha_peak``
     - scan, 128-bit gather, 3x3 suppression, threshold, top-K list
   * - refit
     - ``clutha_refit``
     - second pass: nearest line and energy-weighted sums per cluster
   * - output
     - ``clutha_out``
     - four 64-bit beats per cluster
   * - ingress
     - ``clutha_ingress``
     - hit handshake, frame rules, writes into the current hit store
   * - sequencer
     - ``clutha_seq``
     - frame phases, clear pass, hand-over of the line list, backpressure
   * - register file
     - ``clutha_regs``
     - APB slave on ``pclk``
   * - crossings
     - ``clutha_cdc``
     - controls to ``clk``, counter snapshots to ``pclk``, resets of both halves
   * - wrappers
     - ``clutha_sram_bank``, ``clutha_sram_hits``, ``clutha_clock_gate``, ``clutha_sync``, ``clutha_reset_sync``
     - the only modules that name kit cells or hold synchronizer stages

The SRAM macros are ``RM_IHPSG13_2P_512x16_c2_bm_bist`` for the banks (instances ``u_bank0`` to ``u_bank7``) and ``RM_IHPSG13_1P_512x32_c2_bm_bist`` for the hit stores (``u_hits0`` and ``u_hits1``). The sizing parameter ``NUM_PEAKS`` (K) may be 3 to 6. Throughput does not depend on it.

Pipeline
--------

Votes
~~~~~

Bank b holds angles 2b and 2b+1 at address {angle bit, offset}. A hit is taken at most every second cycle. Its vote for angle 2b issues to bank b in the first cycle and for 2b+1 in the second, so every bank takes one vote a cycle. Transport from the vote generator to the banks has two register stages, so the length of the fan-out does not touch the update loop.

The offsets use the constants of the interface note. With the scale 181 = round(256 / sqrt 2), |C_k| + S_k is at most 256 (at k = 4 and 12), so the largest offset is (255 x 256) >> 8 = 255 and no offset is clipped. The same offset function serves the vote generator and the refit.

Bank update
~~~~~~~~~~~

A vote issues in cycle t with its address on port A. The SRAM is read at edge t+1, its output is registered at edge t+2 next to the pins, and in cycle t+2 the same-bin compare, the forwarding mux and the 16-bit saturating add feed the write register. Port B writes the bin at edge t+4. The compare uses address matches registered one cycle early, so only the mux and the adder sit in the loop. The read at t+1 misses the writes of the three previous votes, so the write register (vote t-1) and two history entries (votes t-2 and t-3, the last written on the same edge as this read) are forwarded, newest first. A same-address read and write on one edge gives undefined read data, which the forwarding makes irrelevant. The testbench's SRAM model returns X there. A clamped add is a saturation event. Votes to one bin are at least two cycles apart, because the angle bit alternates, but the compares cover distances 1 to 3 all the same.

Peak finder
~~~~~~~~~~~

The scan reads address {c[0], c[8:1]} for c = 0 to 511 from all banks at once, so two cycles give the 256-bit column of all sixteen angles at one offset (128 bits a cycle). Port B writes zero one cycle behind the read, which clears the bank for the next frame. Three columns are held for the 3x3 window. The order and candidate rule are those of the interface note. Because equal values are ordered by bin index, the order is strict and total, and a plateau yields one candidate. A column can bring up to eight candidates, since no two neighbouring angles can both be candidates, and the list takes a column every two cycles. The same read and clear machinery clears the banks after ``rst_n``.

Refit
~~~~~

At the end of the scan the list is copied into the refit's candidate registers, together with the hit count, the hit store select and the frame's controls. The refit reads the frame's hits from its hit store one a cycle, computes the offset at each line's angle, the distances and the nearest line (lowest index on a tie). The nearest index and the distance ``d_min`` are registered together, and the accumulate enable is registered one stage later. Each hit adds e, ex, ey, ex^2, exy and ey^2 into its cluster's sums.

The sum widths follow from 512 hits of energy 4,095 at x = y = 255:

.. list-table::
   :header-rows: 1

   * - Sum
     - Largest value
     - Bits
   * - S0
     - 512 x 4,095 = 2,096,640
     - 21 (2,097,152)
   * - SX, SY
     - 2,096,640 x 255 = 534,643,200
     - 29 (536,870,912)
   * - SXX, SXY, SYY
     - 2,096,640 x 65,025 = 136,334,016,000
     - 37 (137,438,953,472)

A bin saturates after 17 votes of full energy (65,535 / 4,095 = 16.004).

Frame timing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - input, 512 hits at one every two cycles
     - 1,023
   * - last vote issue, transport and write
     - about 12
   * - scan and clear, with the window pipeline
     - 512 plus about 6
   * - hand-over and ``hit_ready`` rising
     - at most 4
   * - total
     - about 1,557, against 1,600

The margin is about 43 cycles (2.7%). The refit and output of frame N overlap the input of frame N+1. Frame N+1's scan starts only after the last beat of frame N's clusters has been taken (or frame N had no line), and the refit takes its hit store select at the hand-over. A stalled output stream therefore holds the input, nothing is dropped, and a hit store is never written while the refit reads it. Without a stall the refit (512 cycles and the output's 4K beats) is idle about 500 cycles before the next scan.

Controls and counters
~~~~~~~~~~~~~~~~~~~~~

Each stage takes the controls it uses when it takes its frame: the ingress at the opening transfer, the peak finder at the scan start and the refit at the hand-over. The refit keeps its own 8-bit copy of the spare register's low byte. The counter snapshot is sent exactly once per frame, at the hand-over, so the cluster count comes from the copied list and the saturating-vote count of the frame is complete.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Controls cross from ``pclk`` to ``clk`` and counter snapshots from ``clk`` to ``pclk``, each as a held bus qualified by a toggle handshake through a two-stage synchronizer. Every crossing bus and synchronizer input is bounded by ``set_max_delay -ignore_clock_latency 8.0``, which is under one core period (8.316 ns), so a held bus has settled before the synchronized toggle can load it. Its hold check is removed.

A round trip of the control handshake is two ``clk`` and two ``pclk`` synchronizer delays plus the load, about 155 ns. Each reset is synchronized into both domains, its assertion too, and resets both halves of every crossing. When either reset ends the ``pclk`` half sends the whole control set again, which is done long before the 512-cycle clear pass (4,258 ns) ends.

Resets
~~~~~~

The minimum assertion of either reset is five ``pclk`` cycles (200 ns). It covers the two-stage synchronizer of the slower clock (two 40 ns periods plus one of phase) with margin, and every pipeline and handshake of both domains is cleared by the synchronized reset in one edge. The reset synchronizers are bypassed by ``scan_mode``. What each reset clears is in the interface note.

Floorplan
---------

Starting utilization is the standard-cell area of the scan-replaced netlist over the core area less the ten macros' own area. It is 52%. The macros hold no cells, so counting them would hide the real density. The tool's figure, which counts the macros, reads about 73% for the same core, so our floorplan check reports both and judges ours.

The macros' area is 8 x 402.61 x 219.77 + 2 x 416.64 x 191.34 = 867,293 um2. With a cell area A the core area is A / 0.52 + 867,293 um2, and at 4:1 the core height is the square root of a quarter of that. The planned 550,000 um2 of cells gives about 1.93 mm2, roughly 2,780 by 695 um. The floorplan script computes the outline from the synthesized netlist. The north row is 2,444 um of macros plus gaps, so a cell area far under plan would have to leave the 52% to fit the row.

::

  west                                                                            east
  +--------------------------------------------------------------------------------+
  |[ bank0 ][ bank1 ][ hits0 ] hit pins [ hits1 ][ bank2 ][ bank3 ]   R0, pins down |
  | regs, cdc   bank0,1 logic  | vote  peak finder  refit | bank2,3 logic           |
  | west pins   bank4,5 logic  |       output             | bank6,7 logic           |
  |[ bank4 ][ bank5 ]           cluster pins               [ bank6 ][ bank7 ] MX    |
  +--------------------------------------------------------------------------------+

- The macros line the north and south edges with their pin edges facing the central channel: the north row in R0 and the south row in MX. They sit flush with the core edge, at least 10 um apart, with a routing halo on the pin side.
- The banks fill the west and east wings. Each bank's update logic sits in the channel at its own pins, and every SRAM output is registered within about 30 um of its pin.
- The hit stores flank the hit pin opening at the centre of the north edge. The vote generator, peak finder, refit and output fill the centre, and the cluster pins sit at the centre of the south edge.
- The register file, the crossings and the reset synchronizers sit at the west end by their pins.
- The vote fan-out (8 buses of 22 bits) and the 128-bit gather run along the channel on Metal3 and over the macros on Metal5, with a register stage near the middle of each wing.

C stepping
~~~~~~~~~~

The C stepping lays A's RTL out again on a 4:1 die of at most 1,685,000 um2, at least 10% below A's 1,872,573 um2, the outline goal of the C stepping's sign-off limits. Everything else is A's: clocks, modes, port budgets and edges, layers, grid, IR bar, spares and test. Its settings stand in ``flow/settings_c.tcl``; its trials and runs are in the C stepping's record.

*Outline from the final cell area.* A's core was sized on the scan-replaced cells (506,394 um2) at 52%, and the cells grew by 63,429 um2 to 569,823 um2 at the end of the flow. C sizes its core on the final cell area: a budget of 562,000 um2 at a planned final utilization of 72.5%, which gives 169 rows, a core of 2,570.88 x 638.82 um and a die of 2,585.28 x 646.38 um (1,671,073 um2). The starting utilization follows from it: 65.34%. The budget by source is A's final area less what C removes:

- tie cells, 9,986 um2 in A: one cell for each of the 1,374 SRAM test and delay pins that the RTL ties, placed at the busy pin edges. C shares one tie cell between eight neighbouring pins (2,344 um2), which the kit's fanout limit of 8 allows;
- the clock tree, 14,940 um2 in A, shrinks with the die (13,804 um2);
- spares (12,782 um2, the required 2 to 3%), repair buffers for the fanout, slew and timing limits (about 29,000 um2), hold buffers and port buffers stay: they serve limits that C keeps. No constraint is loosened.

The placement density (0.73) lies above the starting utilization. The placer counts the pin halos as taken, finds the least feasible density at about 0.74 to 0.78, and spreads the cells evenly at that.

*Ceiling.* A's 70% ceiling on final utilization is a routability guard of A's flow. C's global route already crowds the central column's corner at its final 72.5% (C stepping record), so C's ceiling is 73%, half a point over the plan.

*Macro rows.* A's north row (four banks, both hit stores and the hit pin window, about 2,444 um with its gaps) does not fit a core about 2,571 um wide with room for the pins, and the channel falls from 237 um to 199 um. C puts five macros in each row: three banks and both hit stores in the north, five banks in the south. The free width of each row (about 470 to 500 um) becomes one opening, and the two openings stand one above the other near the middle of the die, so that the data flow runs down one column:

- hits enter from the north pins into the ingress and the two hit stores, which stand side by side west of the pins;
- the vote fan-out leaves the column east and west along the channel to the eight banks, four in each wing;
- the 128-bit gather comes back along the channel into the peak finder in the column;
- the refit reads the previous frame's hit store next door, in the column, and the output leaves through the south pins under it.

Two other arrangements were tried and judged at placement and global route against A's figures at the same stages: the openings a diagonal apart (hit stores flanking the hit pins west of the middle, cluster pins east of it) and both openings aligned west of the middle. The central column gave the best slack at placement and the least global-route overflow. The overflow left (15 tracks, on edges that keep free tracks) sits at the east corner of ``hits1``, where the column meets the channel and carries the traffic to the west wing; it is an open item.

::

  west                                                                              east
  +----------------------------------------------------------------------------------+
  |[ bank0 ][ hits0 ][ hits1 ]  hit pins  [ bank1 ][ bank2 ]    R0, pins down         |
  | regs, cdc  bank0,3,4,5 logic |  ingress, vote,   | bank1,2,6,7 logic              |
  | west pins                    |  peak finder,     |                                |
  |                              |  refit, output    |                                |
  |[ bank3 ][ bank4 ][ bank5 ]    cluster pins     [ bank6 ][ bank7 ]   MX            |
  +----------------------------------------------------------------------------------+

- Macros, halos, pin layers and the west pins follow A's rules. The hit pins sit in the north opening between ``hits1`` and ``bank1``, the cluster pins in the south opening between ``bank5`` and ``bank6``.
- The grid, the TopMetal1 feed points at both ends of each strap, the spare grid and the clock trunk follow the new outline from A's scripts. The spares' focus groups still sit beside the refit's ``d_min`` registers and the register file, and the slack at ``u_refit.accumulate_q`` is checked against the same bar as in A (5.0 ns since the D stepping's review), so the B change stays possible on C. In C the placer put the ``d_min`` registers at the foot of the central column, about 800 um from the accumulate enable in the west channel, so the group beside them is not beside the enable (D stepping).
- The clock tree balances its roots in three passes, not two: with the column in the middle, the refit's and the peak finder's gates were left 0.13 to 0.18 ns early after two.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 8.316 ns (120.24 MHz, three times 40.08 MHz)
     - 0.25, 0.05 ns
     - 40 ns in ``shift``
   * - ``pclk``
     - 40 ns (25 MHz)
     - 0.25, 0.05 ns
     - asynchronous to ``clk``

Timing is met at the slow corner (1.08 V, 125 C) and hold also at the fast corner, with 5% on-chip variation early and late.

- The ``clk`` tree enters at the west and runs a trunk along the channel. Leaf clusters hold at most 8 sinks, the kit's fanout limit.
- The SRAM clock pins are fed from an earlier branch, about 0.5 ns ahead of the register leaves. The SRAM read takes 6.36 to 6.67 ns at the slow corner, so the early clock leaves about 1.4 ns of slack on the read path and helps hold at the SRAM inputs.
- Our targets, measured by our own scripts: register skew under 250 ps and insertion under 2.5 ns at the slow corner. A west entry needs about eight stages to reach the east wing, about 2.1 to 2.3 ns.
- Clock gates (``sg13g2_slgcp_1`` in ``clutha_clock_gate``) gate each bank, the peak finder and the refit. Their test enable is ``scan_en``.

Clock gating
~~~~~~~~~~~~

Each gated unit's clock gives an edge only while the unit has work, and stops otherwise. The gates are meant to save power only: a register behind a gate that is clocked outside its unit's work takes values that no later output uses. A gate that stays open is therefore not expected to show at any port; this rests on reasoning about the RTL, not on a proof. The rules below are checked at each gate's output by a bench of its own, which may look inside the block, as the sign-off bench may not.

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Runs on a ``clk`` edge when
     - Must be stopped
   * - each bank (eight gates)
     - an operation for the bank (a vote, a scan read or a clear write) is on its transport's last stage or in any of its four stages up to the write-back, or its saturation output is set
     - in a quiet period
   * - peak finder
     - from its scan or clear start to the edge after its done flag
     - in a quiet period, and from the fourth edge after the hand-over until the next frame's closing transfer (its scan starts after that)
   * - refit
     - from the hand-over to the edge after its done flag
     - in a quiet period, and from the transfer of the frame's last cluster beat until the next hand-over

A quiet period starts 16 ``clk`` cycles after the latest of the last hand-over, the transfer of the last cluster beat and the last hit transfer, while no frame is open and no frame waits for its scan, and lasts until the next hit transfer. After ``rst_n`` the end of the clear pass counts as a hand-over. During a frame each gate must also give edges: the banks and the peak finder during the scan, the refit after a hand-over of a frame with a line. With ``scan_en`` high every gate is open, whatever its enable. While ``rst_n`` is held no unit has work, so every gate stops from the fourth ``clk`` edge after its fall, because the reset acts within three cycles and the gate closes on the next edge.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - External delay
     - Left inside (8.316 ns less delay and 0.25 ns)
   * - ``hit_*``
     - north
     - 3.3 ns
     - 4.77 ns to the pin register
   * - ``clu_*``
     - south
     - 3.7 ns
     - 4.37 ns, which ``clu_ready`` spends reaching about 70 load enables
   * - APB, scan
     - west
     - 16 ns of 40 ns
     - 23.75 ns
   * - ``rst_n``, ``presetn``
     - west
     - asynchronous, 0 ns
     - 8.0 ns from the pin to the first synchronizer stage

Every input goes straight to a register at its pin and every output leaves a register, with two exceptions. ``clu_ready`` drives the output register's load enable directly, because a registered ready would repeat a beat or withdraw ``clu_valid`` before it is taken. ``hit_valid`` reaches the ``hit_ready`` register through one gate besides its own pin register, because ``hit_ready`` must fall in the cycle after every transfer.

Port delays count from the mean clock arrival at the registers. Drivers are ``sg13g2_buf_4`` and loads 10 fF. In ``shift`` every port gets 16 ns at 40 ns clocks.

Power
-----

The block has VDD and VSS, with the SRAMs' VDDARRAY on VDD. Metal1 rails feed the rows, Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1 straps carry the block's supply pins. Signals stay on Metal1 to Metal5, and TopMetal2 is left to the chip. The static drop limit is 2% per rail (24 mV at 1.2 V).

Test
----

Scan uses eight chains: seven in the ``clk`` domain and one (chain 7) for the ``pclk`` domain, stitched by placement after a first global placement. No chain mixes clocks or ends on a synchronizer's first stage. In ``shift`` both clocks run at 40 ns, ``scan_mode`` bypasses the reset synchronizers and holds the SRAM enables low, and ``scan_en`` opens the clock gates. ``scan_en`` gets a buffer tree. Each chain leaves through an AND gate with ``scan_mode``, added at stitching, so ``scan_out`` stays low in functional mode as the RTL ties it. A crossing register's reset is the AND of two synchronized resets, each with its own ``scan_mode`` bypass, so ``scan_mode`` may change only while both resets are asserted.

Spare cells
-----------

Spare cells take 2 to 3% of the cell area (11,000 to 16,500 um2 at plan): NAND2, NOR2, NAND4, NOR4, AOI21, OAI21, XOR2, XNOR2, MUX2, inverters, buffers and scan flops. They stand on a regular grid over the logic area, with more near the refit and the register file. Spare flops sit on leaves of both clocks and on the scan chains. Their inputs are tied.

B stepping
----------

The B changes are metal-only on spare cells, so A carries what they need.

- Distance cut. ``far = (cut != 0) & (d_min > cut)`` gates the D input of the registered accumulate enable, about 21 to 25 gates. A keeps at least 5.0 ns of slack at that D input (4.5 ns until B measured its use, 4.74 ns), and a group of spares (XOR2, MUX2, NOR4, NAND4) sits beside the ``d_min`` register.
- Saturation flag. A sticky bit in the register file sets when a snapshot with a nonzero saturation count arrives, reads as status bit 0 and clears on a write of one. A set and a clear on the same edge leave it set. With A's kept status decode and NOR4 spares it is about 12 to 17 gates and one spare flop.
- B is an ECO script on the routed A database. It keeps placement, clock tree, pins, outline and every layer below Metal1, which our own XOR checks. Each change uses at most 30 spare gates, and the B netlist is proved equal to the RTL with both changes.

D stepping
~~~~~~~~~~

D is the B change laid on C's routed database (release 1.1), for a chip that has taped out C when the cut and the flag are approved: the same two functions, RTL and bench patches, gate list and ECO script as B, with C as the base (``make STEPPING=c d``), at level ``clutha_htc_d``.

- Every gate is a spare placed in C, at most 30 a change, the nearest free one of its kind to the change's register. No instance is added, moved or resized; the clock tree, every layer below Metal1 and the abstract stay C's. D's netlist is proved equal to the RTL with both changes.
- All of C's targets hold for D, with C's outline, supply feed points and limits.
- D's change runs only on a C whose rebuild matched release 1.1: C's release comparison writes a stamp on a pass, and the ECO needs it.
- In C the cut's inputs lie apart: the ``d_min`` registers at the foot of the central column and the cut copies by the register file at the west edge, about 800 um and 550 um from the accumulate enable in the west channel. The cut therefore uses grid spares around the enable and spends 5.65 ns of C's 7.31 ns at the enable, against B's 4.74 ns on A; it meets with 1.65 ns. The bar of 5.0 ns at the enable does not bound this use, since it does not see where the inputs lie.
- The ECO's global route reports its overflow by layer against C's 15 tracks; the changed nets keep away from the east corner of ``hits1``, where C's overflow sits.

Its record is the D stepping's run record.

E stepping
~~~~~~~~~~

E serves sectors with more showers a frame: six lines a frame (K = 6, the top of the accepted range) with the distance cut and the saturation flag of B in its RTL, laid out on all layers as a drop-in for A (``make STEPPING=e``, level ``clutha_htc_e``).

- RTL. A copy of A's RTL with B's patch and then ``e/e_stepping.patch``, which makes ``NUM_PEAKS`` = 6 the top's default, so synthesis, equivalence and simulation all elaborate K = 6 without a parameter override. ``rtl/`` stays as released, and A's netlist is unchanged.
- What depends on K. Six clusters a frame (24 beats), a line list of six entries, and the 3-bit line index and cluster count, which hold 0 to 6. The peak finder keeps six of the eight column slots, and the refit carries six sets of sums (6 x 190 bits) and six distances into the nearest-line select. Frame timing does not change: the refit and output of frame N end about 550 cycles after the hand-over, well inside frame N+1's 1,024 input cycles.
- What E adds at the ports against A. ``SPARE`` bits 7:0 are the distance cut and ``STATUS`` bit 0 the saturation flag, as in B. The cut lies between the registered ``d_min`` and the registered accumulate enable, so sign-off times it with every other path, and E keeps no margin at the enable for a later metal change.
- Drop-in. E keeps A's die (2736.96 x 684.18 um), macro rows and orientations, grid and feed points. Its pins come from a table of A's released pins (``flow/pins_a.txt``), so its abstract equals A's in every pin, shape and obstruction; only the pins' antenna figures, which follow E's own wiring, differ.
- Size. Synthesis gives 31,264 cells (505,294 um2) against A's 26,857 (438,695 um2), +16.4% in cells. On A's core E starts at 59.7% of the logic area (A: 52.0%) and ends at 66.1% (A: 58.5%), under A's ceiling of 70%, which E keeps because it uses A's floorplan. The 52% starting utilization of this specification is A's, and it stays met there; E's figure is what A's outline gives E's cells.
- Floorplan. A's, with three changes from its global-route trials: the SRAMs' tied pins share a tie cell between eight neighbours as in C, the placement density is 0.70, just above the placer's least feasible density of 0.69, and the mouth of the north opening (x 1290 to 1467 um, y 440 to 500 um) is kept free of cells in global placement, where routes leave the opening for the channel.

Its record is the E stepping's run record.
