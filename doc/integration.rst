Integration notes
=================

Clutha-HTC is delivered as a hard block for the sector strip of the trigger ASIC, between the hit concentrator to the north and the link serializers to the south. It comes in five steppings: A and B (release 1.0) with one outline, one pin set and one abstract, C and D (releases 1.1 and 1.2) with another, and E (release 1.3), a drop-in for A with six lines a frame, in the last three sections. These notes give what chip integration needs beyond the interface note (Clutha-HTC interface). Figures are from run 18 of the runs index, the ``make signoff`` run of release 1.0, unless a section names another run.

Views
-----

Both view sets are written by the same scripts, A's from A's routed database and B's from B's.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - A (``make views``)
     - B (``make b-views``)
   * - layout
     - ``clutha_htc.gds``
     - ``build/flow/views/``
     - ``build/eco/views/``
   * - abstract
     - ``clutha_htc.lef``
     - ``build/flow/views/``
     - ``build/eco/views/``, equal to A's
   * - timing, functional mode, one per corner
     - ``clutha_htc_slow_1p08V_125C.lib``, ``clutha_htc_typ_1p20V_25C.lib``, ``clutha_htc_fast_1p32V_m40C.lib``
     - ``build/flow/views/``
     - ``build/eco/views/``
   * - timing, shift mode, one per corner
     - ``clutha_htc_shift_<corner>.lib``
     - ``build/flow/views/``
     - ``build/eco/views/``
   * - netlist
     - ``clutha_htc.v``
     - ``build/flow/views/``
     - ``build/eco/views/``
   * - parasitics, one per corner
     - ``clutha_htc_<corner>.spef``
     - ``build/flow/views/``
     - ``build/eco/views/``
   * - constraints by mode
     - ``clutha_htc.func.sdc``, ``clutha_htc.shift.sdc``
     - ``build/flow/views/``
     - ``build/eco/views/``

- Each timing view is written in a session with one corner loaded, so the fast view carries the fast clock-to-output delays. The views are written from the constraints without ``set_driving_cell``, so no arc counts a driver at the clock port.
- The functional views carry no scan timing. The shift views carry the ``scan_in`` setup and hold and the ``scan_out`` clock-to-output of both clocks. ``scan_en`` and ``scan_mode`` have no arc in either view, because each mode holds them by case analysis.
- ``make b-lef`` compares the two abstracts and fails on any difference. In run 18 they were equal: 172 pins, 278 pin shapes and 6 obstruction shapes.
- B's timing views differ from A's by up to 7 ps at the ports (``hit_ready`` clock-to-output), so the chip must time each stepping with its own views.

``make views-check`` reads the slow views back against the block's routed timing at the ports of each interface (hit, cluster, APB and scan). The setup of an input counts from the clock port: the path to the register and its setup, less the capture clock's insertion, without the input delay and the uncertainty. The clock-to-output of an output includes the clock insertion and, as the views do, no OCV derate. In run 18 every row agreed within 1 ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Routed, slow corner (ns)
     - Liberty less routed (ns)
   * - ``hit_*`` inputs, setup
     - -0.703 to -0.388
     - 0.000
   * - ``clu_ready``, setup
     - 0.941 to 1.035
     - 0.000
   * - APB inputs, setup
     - 0.234 to 0.313
     - 0.000
   * - ``hit_ready`` and ``clu_*`` outputs, clock-to-output
     - 2.027 to 2.431
     - 0.000 to +0.001
   * - ``apb_prdata``, ``apb_pready``, clock-to-output
     - 0.785 to 0.869
     - +0.001
   * - ``scan_in[0]`` (clk), ``scan_in[7]`` (pclk), setup in shift
     - -0.437 to 0.344
     - 0.000
   * - ``scan_out[0]`` (clk), ``scan_out[7]`` (pclk), clock-to-output in shift
     - 0.931 to 2.977
     - +0.001

Outline and pins
----------------

The die is 2736.96 x 684.18 um (4:1), around a core of 2720.64 x 676.62 um. It was fixed at RTL freeze, and B keeps it. The macros sit in a north and a south row against the core edges, with the logic in the channel between them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place (um from the die's west edge, or south edge for the west pins)
   * - ``hit_*`` (36)
     - north
     - Metal2
     - 1289 to 1438, in the opening between the two hit stores
   * - ``clu_*`` (67)
     - south
     - Metal2
     - 1382 to 1448, in the opening at the centre of the south row
   * - clocks, resets, APB, ``scan_*`` (67)
     - west
     - Metal3
     - 236 to 449, between the two macro rows

The order of the pins along each edge is the placer's, at least two tracks apart, and the LEF gives each pin's place. B keeps the order and the shapes, which its sign-off checks. The macros block Metal1 to Metal4 over most of the north and south edges, so the chip's routes must reach the north and south pins through those openings, and the west pins from the west. Metal5 carries signals over the macros and TopMetal1 the supply straps. TopMetal2 is left free over the whole block.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, every 50.4 um across the whole height. The SRAMs' VDDARRAY is tied to VDD inside the block. We assume that the chip joins each TopMetal1 strap from its own TopMetal2 supply rails at both ends of the strap (the north and south edges). The sign-off drop analysis feeds the block at exactly those points (``make power-sources`` prints them).

In run 18 the static drop was 0.115% on VDD (1.38 mV) and 0.115% on VSS at 63.8 mW, typical corner, with the workload run's activity. That is about 6% of the 2% limit. The rest is the chip's. A chip grid that feeds fewer points must repeat the analysis.

Power by corner
~~~~~~~~~~~~~~~

The table gives each level's power at the three sign-off corners, with the switching activity of its own sign-off workload run (``+test=workload``, ``clk`` at 8.316 ns, ``pclk`` at 40 ns). The typical figures are the sign-off run's own. The slow and fast figures come from ``make power-corners`` (``make b-power-corners`` and ``make STEPPING=c d-power-corners`` for B and D), which reads the same routed layout with each corner's Liberty, the SRAMs' among them, and the parasitics of our own extraction at that corner (the nominal rules, with capacitance scaled by 1.12 at slow and 0.88 at fast). The figures are from run 33 (commit given in the run index).

.. list-table:: Power in mW
   :header-rows: 1

   * - Level
     - Corner
     - Total
     - SRAM macros
     - Sequential
     - Clock
     - Combinational
   * - A
     - slow
     - 52.43
     - 28.98
     - 14.78
     - 5.54
     - 3.13
   * - A
     - typical
     - 63.80
     - 35.37
     - 17.84
     - 6.82
     - 3.77
   * - A
     - fast
     - 79.49
     - 44.90
     - 21.46
     - 8.56
     - 4.57
   * - B
     - slow
     - 52.44
     - 28.98
     - 14.78
     - 5.55
     - 3.14
   * - B
     - typical
     - 63.82
     - 35.37
     - 17.84
     - 6.83
     - 3.78
   * - B
     - fast
     - 79.52
     - 44.90
     - 21.47
     - 8.57
     - 4.58
   * - C
     - slow
     - 51.86
     - 28.98
     - 14.69
     - 5.14
     - 3.06
   * - C
     - typical
     - 63.13
     - 35.36
     - 17.75
     - 6.31
     - 3.71
   * - C
     - fast
     - 78.67
     - 44.90
     - 21.38
     - 7.92
     - 4.48
   * - D
     - slow
     - 51.90
     - 28.98
     - 14.70
     - 5.15
     - 3.06
   * - D
     - typical
     - 63.17
     - 35.36
     - 17.77
     - 6.32
     - 3.72
   * - D
     - fast
     - 78.71
     - 44.90
     - 21.40
     - 7.93
     - 4.49
   * - E
     - slow
     - 53.50
     - 28.95
     - 15.51
     - 5.79
     - 3.25
   * - E
     - typical
     - 65.14
     - 35.34
     - 18.75
     - 7.13
     - 3.93
   * - E
     - fast
     - 81.13
     - 44.86
     - 22.56
     - 8.98
     - 4.73

- The fast corner (1.32 V, -40 C) draws the most at every level, so it is the case for the chip's power budget. E draws the most of the five, 81.1 mW.
- Both SRAMs carry internal power and leakage in their views at all three corners, so no figure is an estimate. At the fast corner the SRAMs' view is the kit's -55 C one, the nearest to -40 C.
- The activity comes from a simulation without cell delays, so glitch power is left out at every corner. The same activity is used at every corner. Leakage is below 0.05 mW at every corner.
- Each level's clock trunk holds one ``sg13g2_buf_16`` whose output drives nothing (``clk_split_2_1_2``, in E ``clk_split_2_1_1``). It draws about 17 uW at the typical corner. It stays, since the layouts are released.

Clocks and resets
-----------------

- ``clk`` is 120.24 MHz from the bunch-crossing clock multiplier, and ``pclk`` 25 MHz from the slow-control domain. They are asynchronous, and the block synchronizes everything that crosses between them.
- The port budgets count from the mean clock arrival at the port registers, so the chip must balance its own launch and capture registers against the block's insertion.
- ``rst_n`` and ``presetn`` are asynchronous and may be driven by any chip reset source. Each is synchronized into both clocks, its assertion too, so a reset has no effect unless both clocks run while it is held. Each must be held low for at least 200 ns while ``clk`` and ``pclk`` both run, counted from the first edge of the later clock.
- ``scan_mode`` switches the reset synchronizers to the raw reset pins. It must change only while both resets are asserted, because a change of ``scan_mode`` reaches the reset of some crossing registers by two paths and can give a short reset pulse.

Clock insertion and register skew of run 18 (``make check-clock clock-corners``, every register clock pin, routed parasitics, without OCV derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``pclk`` insertion (ns)
     - ``pclk`` skew (ns)
   * - slow, 1.08 V, 125 C
     - 1.486 to 1.611
     - 0.125
     - 0.429 to 0.439
     - 0.009
   * - typical, 1.20 V, 25 C
     - 0.944 to 1.007
     - 0.063
     - 0.273 to 0.280
     - 0.007
   * - fast, 1.32 V, -40 C
     - 0.636 to 0.673
     - 0.037
     - 0.180 to 0.188
     - 0.008

The SRAM clock pins are fed 0.44 to 0.54 ns ahead of the register mean at the slow corner.

Test
----

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flops (645 or 646 each) and chain 7 the 231 ``pclk`` flops, 4,749 in all. ``make scan-shift`` traces them in the netlist and shifts a pattern through each. Shift runs both clocks at 25 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_out`` is held low whenever ``scan_mode`` is low.

Scan does not reach:

- the SRAM arrays. They are held disabled while ``scan_mode`` is high, and their built-in test pins (``*_BIST_*``) are tied off, so the chip has no access to them.
- the logic that only drives SRAM pins, such as the address, write data and enable gating, which no scan flop observes.
- the SRAM read paths. In test mode the read data are not driven by a read, so the registers that take them capture no tested value.

A memory test of the arrays needs a BIST controller at the chip level or a functional test through the hit and cluster ports.

Fill and density
----------------

The block has no metal fill. Fill and the density rules are left to the chip, whose windows take in the block's surroundings. The block's own density from the final GDS (``make density``, windows of 800 um clipped to the die's height, stepped by 400 um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the die
     - Window minimum
     - Window maximum
   * - Metal1
     - 32.4%
     - 31.2%
     - 33.3%
   * - Metal2
     - 22.7%
     - 16.3%
     - 27.0%
   * - Metal3
     - 27.8%
     - 21.0%
     - 32.5%
   * - Metal4
     - 24.7%
     - 16.6%
     - 29.8%
   * - Metal5
     - 11.9%
     - 11.7%
     - 13.0%
   * - TopMetal1
     - 8.6%
     - 8.4%
     - 8.7%

TopMetal2 is not drawn. Without fill several layers lie below the kit's lower bound of 25% (Metal5 and TopMetal1 over the whole die, Metal2 to Metal4 in some windows), so the chip's fill must raise them.

B stepping
----------

B adds the distance cut and the saturation flag of the interface note, on spare cells of A's routed database. The logic that changes drives ``u_refit.accumulate_q`` (its D input), the refit's clock gate enable and ``u_regs.apb_prdata_q[0]``, and two spare flops in the register file become the snapshot-loaded stage and the flag, read as ``STATUS`` bit 0. The control bit is ``SPARE`` bits 7:0 (the cut, 0 keeps A's behaviour). The change uses 22 spare cells for the cut and 13 for the flag.

The masks that B changes are Metal2 to Metal5 and Via1 to Via4 (``make b-masks``). Every layer below Metal1, Metal1 itself, TopVia1 and TopMetal1 are the same as in A, which ``make b-xor`` checks below Metal1 and fails on.

C stepping
----------

C is A's RTL on a smaller outline (release 1.1, ``make STEPPING=c views`` writes its views into ``build/flow_c/views/``: GDS, LEF, functional and shift Liberty at the slow, typical and fast corners, netlist, SPEF at the three corners and SDC by mode). Its ports, their budgets, modes, clocks, resets and test are A's; what differs is below. Figures are from run 21 (commit 803f34b) unless named; the C stepping's record has the rest.

*Outline and pins.* The die is 2585.28 x 646.38 um (4:1, 1,671,073 um2), around a core of 2570.88 x 638.82 um. Each macro row holds five macros, and the two openings stand one above the other near the middle.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place (um from the die's west edge, or south edge for the west pins)
   * - ``hit_*`` (36)
     - north
     - Metal2
     - 1438 to 1474, in the opening between ``hits1`` and ``bank1``
   * - ``clu_*`` (67)
     - south
     - Metal2
     - 1425 to 1583, in the opening between ``bank5`` and ``bank6``
   * - clocks, resets, APB, ``scan_*``
     - west
     - Metal3
     - 237 to 411, between the two macro rows

The macros block Metal1 to Metal4 outside the openings, as in A. C's LEF is not A's: a chip that places C takes its own abstract and views.

*Power.* The TopMetal1 straps keep A's width and pitch (2.2 um, VDD and VSS every 50.4 um) over the new width: 51 straps of each supply, which the chip joins at both ends from its TopMetal2 rails. The sign-off drop analysis feeds them at those 204 points (``make STEPPING=c power-sources``). The static drop was 0.127% (1.53 mV) at 63.1 mW, typical corner, with the workload run's activity: about 6% of the 2% limit.

*Clocks.* The tree follows A's plan on the narrower channel, with a third pass of root balancing. ``make STEPPING=c check-clock clock-corners`` at commit 803f34b, every register clock pin, without OCV derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - SRAM clock lead (ns)
     - ``pclk`` insertion (ns)
   * - slow
     - 1.477 to 1.655
     - 0.177
     - 0.376 to 0.611
     - 0.404 to 0.422
   * - typical
     - 0.932 to 1.039
     - 0.107
     - 0.236 to 0.383
     - 0.251 to 0.262
   * - fast
     - 0.625 to 0.695
     - 0.070
     - 0.158 to 0.253
     - 0.164 to 0.172

*Views.* ``make STEPPING=c views-check`` read C's slow-corner views back against its routed layout and found every row within 5 ps; its runs on bad views failed as they must. The timing views are written one corner a session, as A's.

*B on C.* C keeps the spares beside the refit's ``d_min`` registers and the register file, and 7.306 ns of slack at ``u_refit.accumulate_q`` (at least 5.0 ns), so the B changes can be made on C as they were on A. They are: that is the D stepping, below.

D stepping
----------

D is the B change on C's routed database (release 1.2): the distance cut and the saturation flag of the interface note, as in B, on spare cells placed in C. ``make STEPPING=c d-views`` writes its views into ``build/eco_d/views/``: GDS, LEF, functional and shift Liberty at the slow, typical and fast corners, netlist, SPEF at the three corners and SDC by mode. Figures are from run 27 unless named; the D stepping's record has the rest.

*At the ports and registers.* Against C, D changes what B changes against A, and nothing else: ``SPARE`` bits 7:0 become the distance cut (0 keeps C's behaviour), ``STATUS`` bit 0 reads the saturation flag, which a write of one clears. Inside, the logic that changes drives ``u_refit.accumulate_q`` (its D input), the refit's clock gate enable and ``u_regs.apb_prdata_q[0]``, and two spare flops of the register file on ``pclk`` leaves become the snapshot-loaded stage and the flag. The change uses 22 spare cells for the cut and 13 for the flag, and no instance is added, moved or resized. Port names, directions, budgets, modes, clocks, resets and scan chains are C's; the two flag flops were already on chain 7 as spares, so the chains keep their lengths.

*Masks.* D changes Metal2 to Metal5 and Via1 to Via4 (``make STEPPING=c d-masks``), as B does. Every layer below Metal1, Metal1 itself, TopVia1 and TopMetal1 are C's, which ``make STEPPING=c d-xor`` checks below Metal1 and fails on.

*Abstract, pins and power.* D's LEF equals C's in every pin, shape and obstruction (``make STEPPING=c d-lef``), so the outline, pins and openings above are D's too, and the chip feeds it at C's points: the static drop was 0.127% (1.53 mV) at 63.2 mW, typical corner.

*Timing.* D's Liberty is written from D's routed database and differs from C's, so a chip that places D takes D's views, as for B against A. The block's setup slack is +0.693 ns at the slow corner and hold +0.073 ns at the fast one (C: +0.692 and +0.072 ns); the cut's own path into ``u_refit.accumulate_q`` meets with 1.652 ns. The clock tree is C's, unchanged.

E stepping
----------

E is a drop-in for A with six lines a frame and B's distance cut and saturation flag in its RTL (release 1.3). It is laid out on all layers from its own RTL, so a chip takes E's views in A's place: ``make STEPPING=e views`` writes them into ``build/flow_e/views/`` (GDS, LEF, functional and shift Liberty at the slow, typical and fast corners, netlist, SPEF at the three corners and SDC by mode). Figures are from run 30 (commit fa45001) unless named; the E stepping's record has the rest.

*Drop-in.* E's die, macro rows and orientations, grid and supply pins are A's, and its signal pins are placed from a table of A's released pins. E's LEF equals A's in every pin, pin shape, layer and obstruction (``make STEPPING=e e-lef``), so the outline, pins and openings above hold for E. Only the pins' antenna figures differ (152 pins), as they follow E's own wiring behind each pin: the chip's antenna check must read E's LEF. The grid is fed at A's points, where the static drop was 0.13% on VDD (1.57 mV) and 0.12% on VSS at 65.1 mW, typical corner.

*At the ports and registers.* Against A, E sends up to six clusters a frame (24 beats), its line index and ``CLUSTERS`` reach 5 and 6, ``SPARE`` bits 7:0 are the distance cut (0 keeps A's behaviour), and ``STATUS`` bit 0 reads the saturation flag, which a write of one clears. Port names, directions, budgets, modes, resets, scan chains (eight, chain 7 on ``pclk``) and the throughput figures are A's. The cut lies in the RTL between the registered ``d_min`` and the accumulate enable, and sign-off times it with every other path.

*Timing and clocks.* The block's setup slack is +0.809 ns at the slow corner and hold +0.048 ns at the fast one, in ``func`` (A: +0.982 and +0.089 ns in run 28). The worst setup paths are the peak finder's list merge (``u_peak.ranked_q`` to ``u_peak.list_q``), which six lines lengthen. Clock insertion and register skew (``make STEPPING=e check-clock clock-corners``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``pclk`` insertion (ns)
     - ``pclk`` skew (ns)
   * - slow, 1.08 V, 125 C
     - 1.494 to 1.710
     - 0.216
     - 0.422 to 0.435
     - 0.013
   * - typical, 1.20 V, 25 C
     - 0.950 to 1.082
     - 0.132
     - 0.267 to 0.274
     - 0.007
   * - fast, 1.32 V, -40 C
     - 0.641 to 0.721
     - 0.080
     - 0.176 to 0.181
     - 0.005

The ``clk`` insertion is up to 0.1 ns longer than A's, so a chip that balanced its port registers to A's tree checks them again with E's Liberty. The SRAM clock pins are fed 0.41 to 0.63 ns ahead of the register mean at the slow corner.

