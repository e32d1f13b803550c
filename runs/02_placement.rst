First placements
================

Runs 3 to 8 took the design through floorplan, scan replacement, power grid, spares, global placement and scan stitching at the real clock (8.316 ns), with scan flops, clock gates, 5% OCV and 0.25 ns of setup uncertainty in, and ideal clocks.

Run 3 failed the early sign-off: the kit's technology LEF has a via rule (``viaTop1Array``) that the sign-off reader cannot find. The flow now reads the platform's technology LEF and cell views, and the kit's SRAM views.

Run 4 rounded the rows to the nearest site and missed the 4:1 aspect by 0.5%. Rows now round up, and the die width is set to four times the height on the site grid, which gives 52.02% and exactly 4.000:1.

Run 6 placed the same netlist without timing-driven placement to see what it buys::

  timing-driven      WNS +0.135 ns  TNS 0.000 ns    overflow 0.0997
  not timing-driven  WNS -1.114 ns  TNS -130.42 ns  overflow 0.0990

Timing-driven placement, with its buffering and sizing, is worth about 1.25 ns here, so it stays on.

Run 7 made a trial static drop analysis of the grid (not sign-off: default activity, slow libraries). With TopMetal1 straps every 75.6 um, a rail piece at the edge of ``u_hits0`` ran 72 um to its first VDD strap and dropped 2.26%. At 50.4 um the drop read 0.42% (VDD) and 0.38% (VSS), and we took that pitch.

.. list-table:: Run 8, the last placement before the clock tree
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - core 2727.36 x 680.40 um, die 2752.32 x 687.96 um (4.000:1)
   * - starting utilization
     - 52.01% by the specification's definition, 74.44% by the tool's
   * - placed cells
     - 31,987 (4,880 flops, 92 of them spare), 555,965 um2
   * - WNS, TNS
     - +0.186 ns, 0.000 ns at the slow corner (ideal clocks)
   * - slack at ``u_refit.accumulate_q/D``
     - 7.31 ns (the B stepping needs 4.5)
   * - overflow of global placement
     - 0.0986

The worst paths were the refit's offset at a line's angle (``u_refit.hit_x_q`` to ``u_refit.line_offset_q``, about 28 levels) and the hit store read into the refit (6.77 ns SRAM read). Both had positive slack and were left. Runs 1 to 8 used the RTL of the working tree and a stand-in file list, since the design description was not written yet, so their figures are not tied to a commit.
