First whole sign-off runs
=========================

Four whole runs of the sign-off command were made on the routed A design between 00:40 and 02:33: runs 10, 12, 13 and 15 of the index. Each found faults that the next layout fixed.

Run 10 (layout of commit 8eb6abe)::

  FAIL  slack   removal/shift/slow_1p08V_125C: -0.5435 ns, presetn to u_cdc.held_satvotes_q[15]/RESET_B
  FAIL  slack   hold/shift/slow_1p08V_125C: -0.98824 ns, presetn to u_cdc.u_regs_rst_clk.xdom_meta_q/D
  FAIL  electrical port_buffers: 87 ports meet logic with no buffer or pad between
  FAIL  drc     rule/NW.b1: 33 markers (PWell 1.79 um between NWell regions, at least 1.8)

The flow repaired hold in the functional mode only, and in ``shift`` the raw reset reaches the registers through the bypass. The routing stages now time both modes at the slow and fast corners and repair both. Every port now gets a buffer. The NW.b1 markers lay between the wells of banks 1 and 5 and the rows beside them, so the macros' side halo grew from 2.0 to 2.5 um. A following ``slack,electrical`` run then found one hit store output driving 66.97 fF against its 64 fF limit, with loads 220 to 300 um away, and SRAM outputs with a load farther than 60 um are now buffered at the pin (26 buffers). The bench did not build in run 10 because the design description then lacked the model package.

Run 12 (layout of commit 69a4191) passed 25 checks. Gate-level simulation, power and IR failed together::

  error run: the workload +test=workload fails on the final netlist: BENCH FAIL at 253.638 ns, clk cycle 31: scan_out is 04 in functional mode

The stitched chains drove ``scan_out`` directly, while the specification and the RTL hold it low in functional mode. Stitching now puts an AND with ``scan_mode`` behind each chain (commit 718a87f).

Run 13 compared a GDS older than the DEF, because make had kept the DEF's date. The GDS, views and checks now depend on the routed database (commit 22735ce).

Run 15 (layout of commit 22735ce, 33 minutes, DRC with the extra rules 1,113 s) passed 28 checks::

  FAIL  exceptions  1 of 12 exceptions match no path in any mode: set_false_path at constraints/clutha_htc.func.sdc:55
  ERROR record      runs/signoff.csv has no row for clutha_htc

The false path to ``scan_out`` matched nothing once the outputs were gated, and was removed (commit df9b4be). The mutants check, which failed in runs 10 to 15 at 25 of 30, was answered by better tests in the meantime (see the mutants record).

.. list-table:: Runs 10 and 15
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 15
   * - setup slack (ns)
     - +1.003
     - +0.982
   * - hold slack (ns)
     - -0.988
     - +0.089
   * - checks passed
     - 19
     - 28
   * - DRC markers
     - 33
     - 0
