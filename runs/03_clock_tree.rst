Clock tree
==========

The first trees were built on the working tree of the RTL (4,649 ``clk`` registers) before the design description was committed, so their figures are tied to no commit. Latency and skew are our own script's (``scripts/check_clock.tcl``): the late arrival at every register clock pin at the slow corner, on the routed database with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion (ns)
     - Finding
   * - builder from the ``clk`` pin, no trunk
     - 1.43 to 1.66
     - an H tree from the middle of the block, not the planned trunk
   * - own trunk, 700 um spans, gates on the taps
     - 1.57 to 3.07
     - the gated trees of the peak finder and refit (1,100 to 1,300 sinks) were six levels deep
   * - trunk, 350 um spans, gates one level up
     - 1.58 to 2.05
     - tap nets drove up to 29 leaf buffers
   * - the same, with a fanout limit and roots moved along the trunk by measured latency
     - 1.63
     - the SRAM buffers had loaded the trunk after balancing and moved the registers 0.3 ns later

The tree builder keeps the kit's fanout limit of eight below a net only when the design has a ``set_max_fanout``, so the clock tree script sets one first. Each tap and clock gate is then moved along the trunk's levels until its registers line up. The SRAM clock buffers are built first, on an earlier level, and neighbouring banks share one buffer (six buffers for the ten macros), because full level-5 nets had left banks 2 and 3 0.18 ns late and the routed skew at 0.283 ns.

With both fixes the routed skew was 0.107 ns and the insertion 1.63 ns, with the SRAM clocks 0.44 to 0.64 ns ahead of the registers. The first committed layout (run 10 in the table) read 0.216 ns and 1.668 ns, and the layout of run 15 0.125 ns and 1.611 ns (sign-off's own skew figure 0.129 ns).
