Clutha-HTC interface
====================

Clutha-HTC takes the hits of one calorimeter sector frame by frame, finds up to K straight shower lines with a Hough transform, and sends one cluster record for each line. This note states everything that can be seen at the ports and registers of the A stepping, the two changes of the B stepping and what six lines a frame change in the E stepping. It is the reference for the testbench and the reference model.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk``. The APB ports use ``pclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120.24 MHz (8.316 ns)
   * - ``pclk``
     - in
     - 1
     -
     - register clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - register file reset, active low
   * - ``hit_valid``
     - in
     - 1
     - clk
     - a hit is offered
   * - ``hit_ready``
     - out
     - 1
     - clk
     - the block takes the offered hit
   * - ``hit_data``
     - in
     - 32
     - clk
     - x (7:0), y (15:8), energy (27:16), layer (31:28)
   * - ``hit_sof``
     - in
     - 1
     - clk
     - first hit of a frame
   * - ``hit_eof``
     - in
     - 1
     - clk
     - last hit of a frame
   * - ``clu_valid``
     - out
     - 1
     - clk
     - a cluster beat is offered
   * - ``clu_ready``
     - in
     - 1
     - clk
     - the receiver takes the beat
   * - ``clu_data``
     - out
     - 64
     - clk
     - cluster beat
   * - ``clu_last``
     - out
     - 1
     - clk
     - fourth beat of a cluster
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 8
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 16
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 16
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - transfer completes
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; must be 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode; must be 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; 0 in functional mode

Every input is registered at its pin and every output comes from a register, except ``clu_ready``, which acts in the cycle that it is sampled.

Hit stream
----------

A hit is transferred on a rising ``clk`` edge at which ``hit_valid`` and ``hit_ready`` are both high. ``hit_data``, ``hit_sof`` and ``hit_eof`` belong to that transfer. The source may offer a hit at any time and may change or withdraw an offer that was not taken.

``hit_ready`` is low in the cycle after every transfer, so the block takes at most one hit every two cycles. With a source that always offers, a frame of 512 hits takes 1,023 cycles from its first transfer to its last.

``hit_ready`` is also low:

- while ``rst_n`` is asserted, and after it is released until the bank clear pass has ended (512 cycles plus at most 8 cycles),
- after the transfer that closes a frame, until that frame's scan has ended (see Frame timing).

At all other times ``hit_ready`` is high, with or without a frame open, so hits outside a frame are taken and dropped rather than held.

Frames
------

A frame is opened by a transfer with ``hit_sof`` high while no frame is open, and closed by a transfer with ``hit_eof`` high while the frame is open. The transfer that opens a frame can also close it. Every transfer is handled by the first rule that matches:

.. list-table::
   :header-rows: 1

   * - State
     - Transfer
     - Outcome
   * - no frame open
     - ``hit_sof`` low
     - hit dropped and counted as dropped; ``hit_eof`` has no effect
   * - no frame open
     - ``hit_sof`` high
     - frame opened; the hit is stored as its first hit; closed at once if ``hit_eof`` is high
   * - frame open, fewer than 512 hits stored
     - any
     - hit stored; ``hit_sof`` is ignored; frame closed if ``hit_eof`` is high
   * - frame open, 512 hits stored
     - any
     - hit dropped and counted as dropped; frame closed if ``hit_eof`` is high

A frame that never sees ``hit_eof`` stays open, and every hit after its 512th is dropped. A second ``hit_sof`` inside a frame does not start a new frame, so two frames whose ``hit_eof`` was lost are merged.

Each frame gets a 16-bit frame number, counted from 0 after ``rst_n`` by the frames opened, and wrapping at 65,536. The first frame opened after ``rst_n`` is number 0. A frame with at least one candidate line sends its clusters tagged with its number. A frame with none sends nothing, and the gap in the numbers shows it.

The hit energy threshold (register ``HIT_THR``) is taken when the frame opens. A stored hit whose energy is below it is kept with energy 0: it still counts as a stored hit, but adds nothing to any bin or sum. The layer field is stored and not used.

Hough transform
---------------

Every stored hit votes its energy e into one bin of each of the 16 angles. For angle k (theta = k pi / 16, k = 0 to 15) the bin's offset is

   r_k(x, y) = (u * |C_k| + y * S_k) >> 8, with u = x when C_k >= 0 and u = 255 - x when C_k < 0,

which is floor((x C_k + y S_k + 255 max(0, -C_k)) / 256). The constants are cos and sin of theta scaled by 181 (256 divided by the square root of 2) and rounded, so that |C_k| + S_k <= 256 and every (x, y) lands in 0 to 255 without clipping.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C_k
     - 181
     - 178
     - 167
     - 150
     - 128
     - 101
     - 69
     - 35
     - 0
     - -35
     - -69
     - -101
     - -128
     - -150
     - -167
     - -178
   * - S_k
     - 0
     - 35
     - 69
     - 101
     - 128
     - 150
     - 167
     - 178
     - 181
     - 178
     - 167
     - 150
     - 128
     - 101
     - 69
     - 35

A bin holds 16 bits. A vote adds e and clamps the sum at 65,535. A vote whose unclamped sum exceeds 65,535 is a saturating vote, counted for the frame (a vote of energy 0 never saturates). Votes to the same bin are summed exactly, whatever their spacing in time. Every bin is zero when a frame opens.

Peak finding
------------

When the frame's votes are complete, the bins are scanned and cleared. Bins are ordered by value, and equal values by the bin index i = 16 r + k, the lower index ranking higher. Bin (k, r) with value v is a candidate when

- v >= the peak threshold (register ``PEAK_THR``, taken when the scan starts) and v >= 1,
- it ranks higher than each of its up to eight neighbours (k +- 1, r +- 1). Neighbours outside angles 0 to 15 or offsets 0 to 255 do not exist and are not compared. Angle 15 is not a neighbour of angle 0.

A plateau of equal bins therefore gives one candidate, its lowest-indexed bin, when its bins are connected through lower-indexed neighbours. The K highest-ranked candidates form the frame's line list, best first. Further candidates are dropped. K is the parameter ``NUM_PEAKS`` of the build (4 in the A to D steppings, 6 in E). The number of entries n (0 to K) is the frame's cluster count.

Refit
-----

Each stored hit of the frame, energy e after the threshold, is assigned to its nearest line. For line j (angle a_j, offset o_j) the distance is d_j = |r_{a_j}(x, y) - o_j|. The hit goes to the line with the smallest d_j, the lowest j on a tie, and its cluster sums grow by

.. list-table::
   :header-rows: 1

   * - Sum
     - Adds
     - Width (bits)
   * - S0
     - e
     - 21
   * - SX
     - e x
     - 29
   * - SY
     - e y
     - 29
   * - SXX
     - e x x
     - 37
   * - SXY
     - e x y
     - 37
   * - SYY
     - e y y
     - 37

The widths hold 512 hits of energy 4,095 at x = y = 255 without overflow. Sums start at zero for each frame. In the A stepping every hit is assigned, and the spare register has no effect.

Cluster stream
--------------

A frame with n lines sends n clusters, line 0 first. Each cluster is a 256-bit record sent as four beats, bits 63:0 first; ``clu_last`` is high on the fourth beat of every cluster and low on the others.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 20:0
     - S0
   * - 49:21
     - SX
   * - 78:50
     - SY
   * - 115:79
     - SXX
   * - 152:116
     - SXY
   * - 189:153
     - SYY
   * - 197:190
     - offset o_j
   * - 201:198
     - angle a_j
   * - 204:202
     - line index j
   * - 207:205
     - zero
   * - 223:208
     - peak value (the bin's value)
   * - 239:224
     - frame number
   * - 255:240
     - zero

A beat is transferred on a rising ``clk`` edge at which ``clu_valid`` and ``clu_ready`` are both high. Once ``clu_valid`` is high it stays high, and ``clu_data`` and ``clu_last`` stay unchanged, until the beat is taken. The block may leave gaps between beats and between clusters. ``clu_ready`` may be low for any time, and the stream then holds the input back (see Frame timing), so nothing is lost.

Frame timing
------------

Each frame passes through four phases: input, vote drain, scan and refit with output. The scan of frame N starts within 16 cycles of the later of two events: the transfer that closes frame N, and the transfer of the last beat of frame N-1's clusters (or the hand-over of frame N-1, if it had no line). The scan takes 512 cycles. At its end frame N's line list is handed to the refit, and ``hit_ready`` rises within 4 cycles, so frame N+1's input overlaps frame N's refit and output.

With a source that always offers and a receiver that is always ready, a 512-hit frame starts at most every 1,600 cycles, counted between the first transfers of consecutive frames, and inside a frame at most every 2 cycles is there a transfer.

Registers
---------

The register file is an APB slave of 16-bit registers at even byte addresses. Every transfer has one wait state: ``apb_pready`` is low in the first cycle of the access phase and high in the second. A transfer's setup phase ends on the first ``pclk`` edge that samples ``apb_psel`` high with ``apb_penable`` low. A read returns the register as it stands just after the ``pclk`` edge that ends its setup phase, and a write has changed its register by the edge that completes it. ``apb_prdata`` carries the read data in the cycle in which ``apb_pready`` is high for a read, and is zero at all other times, writes included. ``apb_pslverr`` is high only in that cycle and only for an odd or unmapped address. A write to an unmapped or odd address changes nothing, and a read of one returns zero. Writes to read-only registers are ignored without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``PEAK_THR``
     - RW
     - 0x0800
     - peak threshold, 16 bits
   * - 0x02
     - ``HIT_THR``
     - RW
     - 0x0000
     - hit energy threshold in bits 11:0; bits 15:12 read 0
   * - 0x04
     - ``SPARE``
     - RW
     - 0x0000
     - spare control; no effect in the A stepping
   * - 0x06
     - ``STATUS``
     - RO
     - 0x0000
     - reads 0 in the A stepping; writes are accepted and ignored
   * - 0x08
     - ``FRAMES``
     - RO
     - 0x0000
     - frames handed to the refit since ``rst_n``, wrapping at 65,536
   * - 0x0A
     - ``HITS``
     - RO
     - 0x0000
     - hits stored in the last frame (0 to 512)
   * - 0x0C
     - ``DROPPED``
     - RO
     - 0x0000
     - hits dropped since the previous snapshot, clamped at 65,535
   * - 0x0E
     - ``CLUSTERS``
     - RO
     - 0x0000
     - lines (clusters) of the last frame (0 to K)
   * - 0x10
     - ``SATVOTES``
     - RO
     - 0x0000
     - saturating votes of the last frame, clamped at 65,535

Controls
~~~~~~~~

A write to ``PEAK_THR``, ``HIT_THR`` or ``SPARE`` is sent to the core. Each stage takes the control that it uses when it takes its frame: the hit threshold when the frame opens, the peak threshold when its scan starts, and the spare register when its list is handed to the refit. A frame therefore sees one value of each control, even when a write lands in the middle of it. A write reaches the core within 300 ns of the ``pclk`` edge that completes it. The longest case is a write that waits for the acknowledge of the send before it, which reaches the core at most 144.9 ns after the edge on which its register changes, one edge before the one that completes it, and 193.3 ns with synchronizers that each take one edge more than simulation gives. When several writes follow each other faster than that, the core may skip the intermediate values, but it always ends with the last value written. A stage that takes a control while a write to it is still crossing takes either the value before the write or the value written, and everything that the frame reports, its clusters and its counter snapshot alike, then follows that one value.

Counters
~~~~~~~~

The read-only counters are updated together, once a frame, from a snapshot that the core sends when the frame's line list is handed to the refit. Every frame is handed over, one with no line too, so ``FRAMES`` reads 1 after the first frame. ``DROPPED`` counts the hits dropped up to the hand-over; a hit dropped after it belongs to the next snapshot. A read returns one whole snapshot's value of the register it reads; two reads can come from different snapshots, and ``FRAMES`` tells them apart. The snapshot reaches the registers within 300 ns of the hand-over. Hits dropped while no frame is handed over are counted into the next snapshot. After either reset the counters read 0 until the next snapshot arrives.

The edge on which the counters change is defined at the ports:

- After the transfer that closes a frame, ``hit_ready`` stays low until the frame's hand-over, and rises on the hand-over's ``clk`` edge, H. The core sends the snapshot on the next ``clk`` edge, S.
- Let P1 be the first ``pclk`` rising edge after S, P2 the next, and so on. All five counters change together, on one ``pclk`` edge: P4 when the first synchronizer stage takes the toggle on P1, as it always does in a simulation without timing, and P5 when P1 falls inside that stage's setup and hold window.
- A read returns the counters as they stand after the edge that ends its setup phase (see Registers), so a read whose setup phase ends on P1, P2 or P3 returns the old snapshot, and one whose setup ends on P5 or later returns the new one; P4 gives the new one in simulation. The earliest edge at which a new snapshot may be read is P4. A simulation skips the rule where a ``pclk`` edge falls at the same instant as S.
- The same bounds hold for a synchronizer that takes one edge more than simulation gives. The counters then change on P5, a read on P4 may return either snapshot, and the snapshot reaches the registers at most 208.3 ns after the hand-over (one ``clk`` period to S, at most one ``pclk`` period to P1 and four more to P5).

Reset
-----

Each reset acts on its own domain, and both act on the crossings between the domains. Each is synchronized into both clocks, its assertion too, so a reset has no effect unless both clocks run while it is held. Each must be held low for at least 200 ns (five ``pclk`` periods) while ``clk`` and ``pclk`` both run, counted from the first edge of the later clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_n``
     - every frame in progress, votes, lines, sums and clusters not yet sent, the frame number, the core's own counts, so hits dropped before the reset are not counted, the counters (read 0), the core's copy of the controls
     - the control registers, and the APB port, which keeps working
   * - ``presetn``
     - the control registers (back to their reset values), the counters (read 0), the core's copy of the controls
     - frames in progress, which keep the controls that they took, and the core's own counts (``FRAMES`` goes on from its value before the reset)

Details:

- ``rst_n`` takes effect within three ``clk`` cycles of its falling edge. A hit or beat transferred in that window is lost with the frame. ``hit_ready`` and ``clu_valid`` are low from then on. A cluster can be cut short: the receiver takes the four beats that end with ``clu_last`` as one cluster and discards any beats before them. After release the bins are cleared and ``hit_ready`` rises 512 to 520 cycles later.
- In the ``pclk`` domain ``rst_n`` takes effect within three ``pclk`` cycles of its falling edge, and the counters read 0 from then.
- After either reset ends, the register file sends the whole control set to the core again, so the first frame after ``rst_n`` uses the programmed controls and the first frame after ``presetn`` uses the reset values. The resend takes less than 300 ns, far inside the clear pass.
- ``presetn`` resets the core's copy of the controls within three ``clk`` cycles of its falling edge. Across a ``presetn`` pulse, a stage that takes a control while the core's copy is being reset or resent sees the old value or the reset value, one of the two.
- A snapshot that is crossing when either reset falls may land or be lost. One that the core sends while ``presetn`` is held, or before the second ``pclk`` edge after it rises, may be lost, or land as late as the sixth ``pclk`` edge after the rise, past the bounds under Counters. Where the first synchronizer stage misses the rise, these are the third and the seventh edges.
- The assertion of ``rst_n`` changes no output before a ``clk`` edge.
- ``presetn`` takes effect at the second ``pclk`` edge after its falling edge, so a transfer can still complete in that window. From then on ``apb_pready`` stays low while ``presetn`` is held. A transfer held over the reset, or whose setup phase ends on one of the first three ``pclk`` edges after ``presetn`` rises, completes on the fifth ``pclk`` edge after the rise (the sixth where the first synchronizer stage misses the rise), with the registers at their reset values.
- While ``rst_n`` is asserted the APB port keeps working, and writes taken then reach the core when the resend runs.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - votes to one bin at any distance in time
     - all are summed; the bank's forwarding covers the three votes in flight
   * - a read and a write of one SRAM address on one edge
     - never issued by the design; the bank forwards the write instead
   * - an APB write while a control transfer is in flight
     - the new value is sent after the one in flight; the core ends with the last value
   * - a control write in flight when a stage takes that control
     - the frame uses the old or the new value, and its clusters and counters agree on it
   * - a counter snapshot against an APB read
     - the read returns the whole old or whole new value of its register, the old value being the counters of the frame before as that frame ran
   * - a sticky status bit set and cleared on one edge (B stepping)
     - the bit stays set

Test mode
---------

In functional mode ``scan_mode`` and ``scan_en`` must be low. With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly, and the SRAMs are held disabled. With ``scan_en`` high every clock gate is open and the eight scan chains shift from ``scan_in`` to ``scan_out``. Chain 7 holds the ``pclk`` domain alone. Each ``scan_out`` passes its chain only while ``scan_mode`` is high and is 0 otherwise.

B stepping
----------

The B stepping changes two things:

- Distance cut. Let cut be ``SPARE`` bits 7:0 as taken at the hand-over. A hit whose smallest distance d_min exceeds a nonzero cut adds nothing to any sum. A cut of zero keeps the A behaviour.
- Saturation flag. ``STATUS`` bit 0 is set when a snapshot arrives with a nonzero saturating vote count, reads back as 1, and is cleared by writing 1 to it. A set and a clear on one edge leave it set. It sets on the ``pclk`` edge after the one on which the counters change (P5 in simulation, as defined under Counters, and P6 where the counters change on P5). A write of 1 to ``STATUS`` clears it on the edge after the one that ends the write's setup phase, so a write whose setup phase ends on the counters' edge meets a set on one edge, and the bit stays set. Where the counters may change on P4 or P5, a clear whose setup phase ends on P4 or earlier leaves the bit set, one on P5 leaves either value, and one on P6 or later clears it. It sets within 300 ns of the hand-over: at most 208.3 ns after it on P5, and 248.3 ns on P6. ``presetn`` clears it and ``rst_n`` leaves it. Other bits read 0.

E stepping
----------

The E stepping has six lines a frame (K = 6) and the two changes of the B stepping, with A's ports, pins, registers, clocks and frame timing. What follows from K:

.. list-table::
   :header-rows: 1

   * - Item
     - K = 4 (A to D)
     - K = 6 (E)
   * - line list and clusters a frame
     - 0 to 4
     - 0 to 6
   * - beats a frame
     - up to 16
     - up to 24
   * - line index j (record bits 204:202)
     - 0 to 3
     - 0 to 5
   * - ``CLUSTERS``
     - 0 to 4
     - 0 to 6

The index and the count keep their three bits. Candidates beyond the sixth are dropped under the same ranking. A frame of six clusters still ends its refit and output inside the next frame's input, so the throughput figures above hold for E. The distance cut and the saturation flag behave as in the B stepping.
