Integration notes
=================

Clutha-HTC is delivered as a hard block for the sector strip of the trigger ASIC, between the hit concentrator to the north and the link serializers to the south. These notes give what chip integration needs beyond the interface note (Clutha-HTC interface).

Views
-----

``make views`` writes the hand-off views into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``clutha_htc.gds``
   * - abstract
     - ``clutha_htc.lef``
   * - timing, one per corner
     - ``clutha_htc_slow_1p08V_125C.lib``, ``clutha_htc_typ_1p20V_25C.lib``, ``clutha_htc_fast_1p32V_m40C.lib``
   * - netlist
     - ``clutha_htc.v``
   * - parasitics, one per corner
     - ``clutha_htc_<corner>.spef``
   * - constraints by mode
     - ``clutha_htc.func.sdc``, ``clutha_htc.shift.sdc``

Each timing view is written in a session with one corner loaded, so the fast view carries the fast clock-to-output delays. The B stepping has the same outline, pins and abstract, and its own GDS and netlist (``make b``).

Outline and pins
----------------

The die is a 4:1 rectangle set by the floorplan script from the netlist (52% starting utilization by the specification's definition). The outline of the current layout is in the README. Hit pins sit at the centre of the north edge, cluster pins at the centre of the south edge, and clocks, resets, APB and scan on the west edge. All pins are on Metal2 to Metal4. The macros block Metal1 to Metal4 over most of the north and south edges, so the chip's routes to the block should come in at the pin openings.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, every 50.4 um across the whole height. The SRAMs' VDDARRAY is tied to VDD inside the block. We assume that the chip joins each TopMetal1 strap from its own TopMetal2 supply rails at both ends of the strap (the north and south edges). The sign-off drop analysis feeds the block at exactly those points (``make power-sources`` prints them). A chip grid that feeds fewer points must repeat the analysis, and the 2% limit is shared between the chip's drop and the block's. TopMetal2 is left free over the whole block.

Clocks and resets
-----------------

- ``clk`` is 120.24 MHz from the bunch-crossing clock multiplier, and ``pclk`` 25 MHz from the slow-control domain. They are asynchronous, and the block synchronizes everything that crosses between them.
- The block's clock insertion at the slow corner is about 1.6 ns on ``clk`` and 0.44 ns on ``pclk`` (see the README for the run). The port budgets count from the mean clock arrival at the port registers, so the chip must balance its own launch and capture registers against that insertion.
- ``rst_n`` and ``presetn`` are asynchronous and may be driven by any chip reset source. Each must be held low for at least 200 ns.
- ``scan_mode`` switches the reset synchronizers to the raw reset pins. It must change only while both resets are asserted, because a change of ``scan_mode`` reaches the reset of some crossing registers by two paths and can give a short reset pulse.

Test
----

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``pclk`` flops. Their lengths are printed by ``make scan-shift``. Shift runs both clocks at 25 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_out`` is held low whenever ``scan_mode`` is low. The SRAMs are held disabled in test mode and are not on the chains. Their built-in test pins are tied off.
