# The D stepping: the B change laid on C's routed database as a metal-only change (make STEPPING=c d).
name = "clutha_htc_d"
include = "signoff/clutha_htc_d.limits.toml"
design = "designs/clutha_htc_d.json"

[files]
synth = "build/eco_d/synth/clutha_htc.v"
def = "build/eco_d/d_final.def"
gds = "build/eco_d/d_final.gds"

# METAL-ONLY CHANGE
# D is wired on spare cells of C's routed database. Placement, fill, the clock tree, pins, outline and
# every layer below Metal1 stay as in C.
[frozen]
start = "build/flow_c/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]

# The top-level bench checks the flag's order rule at the counters' edge in its apb run. This unit
# bench of the register file also moves the clear an edge at a time around the set. It does not count
# at a release.
[[extra_bench]]
top = "clutha_flag_tb"
files = ["eco/clutha_flag_tb.sv"]
plusargs = ["+test=order"]

[[mode]]
name = "func"
sdc = ["constraints/clutha_htc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clutha_htc.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ctrl_req_q", "u_cdc.ctrl_ack_q", "u_cdc.snap_req_q"]
reason = "request and acknowledge toggles of the control and snapshot handshakes, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_peak_thr_q", "u_cdc.held_hit_thr_q", "u_cdc.held_spare_q"]
to = ["u_cdc.xdom_peak_thr_q", "u_cdc.xdom_hit_thr_q", "u_cdc.xdom_spare_q"]
reason = "controls held on pclk while a request is in flight; clk loads them only when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_frames_q", "u_cdc.held_hits_q", "u_cdc.held_dropped_q", "u_cdc.held_clusters_q", "u_cdc.held_satvotes_q"]
to = ["u_cdc.xdom_frames_q", "u_cdc.xdom_hits_q", "u_cdc.xdom_dropped_q", "u_cdc.xdom_clusters_q", "u_cdc.xdom_satvotes_q"]
reason = "counter snapshot held on clk for at least 64 clk cycles; pclk loads it once, after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
to = ["u_cdc.u_core_rst_clk.xdom_meta_q", "u_cdc.u_core_rst_pclk.xdom_meta_q", "u_cdc.u_regs_rst_clk.xdom_meta_q", "u_cdc.u_regs_rst_pclk.xdom_meta_q"]
reason = "both resets are asynchronous pins, each synchronized into both clocks, assertion included; in test scan_mode bypasses the synchronizers"

# POWER
# D keeps C's outline and grid, so the chip feeds it at C's points: each TopMetal1 strap where the chip's
# TopMetal2 rails cross the block's north and south edges, as printed by scripts/power_sources.tcl for C's
# outline (make STEPPING=c power-sources).
[power]
workload = "+test=workload"
sources.VDD = [
    ["TopMetal1", 46.000, 8.560],
    ["TopMetal1", 46.000, 637.820],
    ["TopMetal1", 96.400, 8.560],
    ["TopMetal1", 96.400, 637.820],
    ["TopMetal1", 146.800, 8.560],
    ["TopMetal1", 146.800, 637.820],
    ["TopMetal1", 197.200, 8.560],
    ["TopMetal1", 197.200, 637.820],
    ["TopMetal1", 247.600, 8.560],
    ["TopMetal1", 247.600, 637.820],
    ["TopMetal1", 298.000, 8.560],
    ["TopMetal1", 298.000, 637.820],
    ["TopMetal1", 348.400, 8.560],
    ["TopMetal1", 348.400, 637.820],
    ["TopMetal1", 398.800, 8.560],
    ["TopMetal1", 398.800, 637.820],
    ["TopMetal1", 449.200, 8.560],
    ["TopMetal1", 449.200, 637.820],
    ["TopMetal1", 499.600, 8.560],
    ["TopMetal1", 499.600, 637.820],
    ["TopMetal1", 550.000, 8.560],
    ["TopMetal1", 550.000, 637.820],
    ["TopMetal1", 600.400, 8.560],
    ["TopMetal1", 600.400, 637.820],
    ["TopMetal1", 650.800, 8.560],
    ["TopMetal1", 650.800, 637.820],
    ["TopMetal1", 701.200, 8.560],
    ["TopMetal1", 701.200, 637.820],
    ["TopMetal1", 751.600, 8.560],
    ["TopMetal1", 751.600, 637.820],
    ["TopMetal1", 802.000, 8.560],
    ["TopMetal1", 802.000, 637.820],
    ["TopMetal1", 852.400, 8.560],
    ["TopMetal1", 852.400, 637.820],
    ["TopMetal1", 902.800, 8.560],
    ["TopMetal1", 902.800, 637.820],
    ["TopMetal1", 953.200, 8.560],
    ["TopMetal1", 953.200, 637.820],
    ["TopMetal1", 1003.600, 8.560],
    ["TopMetal1", 1003.600, 637.820],
    ["TopMetal1", 1054.000, 8.560],
    ["TopMetal1", 1054.000, 637.820],
    ["TopMetal1", 1104.400, 8.560],
    ["TopMetal1", 1104.400, 637.820],
    ["TopMetal1", 1154.800, 8.560],
    ["TopMetal1", 1154.800, 637.820],
    ["TopMetal1", 1205.200, 8.560],
    ["TopMetal1", 1205.200, 637.820],
    ["TopMetal1", 1255.600, 8.560],
    ["TopMetal1", 1255.600, 637.820],
    ["TopMetal1", 1306.000, 8.560],
    ["TopMetal1", 1306.000, 638.230],
    ["TopMetal1", 1356.400, 8.560],
    ["TopMetal1", 1356.400, 638.230],
    ["TopMetal1", 1406.800, 8.560],
    ["TopMetal1", 1406.800, 638.230],
    ["TopMetal1", 1457.200, 8.560],
    ["TopMetal1", 1457.200, 638.230],
    ["TopMetal1", 1507.600, 8.560],
    ["TopMetal1", 1507.600, 638.230],
    ["TopMetal1", 1558.000, 8.560],
    ["TopMetal1", 1558.000, 638.230],
    ["TopMetal1", 1608.400, 8.560],
    ["TopMetal1", 1608.400, 638.230],
    ["TopMetal1", 1658.800, 8.560],
    ["TopMetal1", 1658.800, 638.230],
    ["TopMetal1", 1709.200, 8.560],
    ["TopMetal1", 1709.200, 638.230],
    ["TopMetal1", 1759.600, 8.560],
    ["TopMetal1", 1759.600, 637.820],
    ["TopMetal1", 1810.000, 8.560],
    ["TopMetal1", 1810.000, 637.820],
    ["TopMetal1", 1860.400, 8.560],
    ["TopMetal1", 1860.400, 637.820],
    ["TopMetal1", 1910.800, 8.560],
    ["TopMetal1", 1910.800, 637.820],
    ["TopMetal1", 1961.200, 8.560],
    ["TopMetal1", 1961.200, 637.820],
    ["TopMetal1", 2011.600, 8.560],
    ["TopMetal1", 2011.600, 637.820],
    ["TopMetal1", 2062.000, 8.560],
    ["TopMetal1", 2062.000, 637.820],
    ["TopMetal1", 2112.400, 8.560],
    ["TopMetal1", 2112.400, 637.820],
    ["TopMetal1", 2162.800, 8.560],
    ["TopMetal1", 2162.800, 637.820],
    ["TopMetal1", 2213.200, 8.560],
    ["TopMetal1", 2213.200, 637.820],
    ["TopMetal1", 2263.600, 8.560],
    ["TopMetal1", 2263.600, 637.820],
    ["TopMetal1", 2314.000, 8.560],
    ["TopMetal1", 2314.000, 637.820],
    ["TopMetal1", 2364.400, 8.560],
    ["TopMetal1", 2364.400, 637.820],
    ["TopMetal1", 2414.800, 8.560],
    ["TopMetal1", 2414.800, 637.820],
    ["TopMetal1", 2465.200, 8.560],
    ["TopMetal1", 2465.200, 637.820],
    ["TopMetal1", 2515.600, 8.560],
    ["TopMetal1", 2515.600, 637.820],
    ["TopMetal1", 2566.000, 8.560],
    ["TopMetal1", 2566.000, 637.820],
]
sources.VSS = [
    ["TopMetal1", 20.800, 8.560],
    ["TopMetal1", 20.800, 637.820],
    ["TopMetal1", 71.200, 8.560],
    ["TopMetal1", 71.200, 637.820],
    ["TopMetal1", 121.600, 8.560],
    ["TopMetal1", 121.600, 637.820],
    ["TopMetal1", 172.000, 8.560],
    ["TopMetal1", 172.000, 637.820],
    ["TopMetal1", 222.400, 8.560],
    ["TopMetal1", 222.400, 637.820],
    ["TopMetal1", 272.800, 8.560],
    ["TopMetal1", 272.800, 637.820],
    ["TopMetal1", 323.200, 8.560],
    ["TopMetal1", 323.200, 637.820],
    ["TopMetal1", 373.600, 8.560],
    ["TopMetal1", 373.600, 637.820],
    ["TopMetal1", 424.000, 8.560],
    ["TopMetal1", 424.000, 637.820],
    ["TopMetal1", 474.400, 8.560],
    ["TopMetal1", 474.400, 637.820],
    ["TopMetal1", 524.800, 8.560],
    ["TopMetal1", 524.800, 637.820],
    ["TopMetal1", 575.200, 8.560],
    ["TopMetal1", 575.200, 637.820],
    ["TopMetal1", 625.600, 8.560],
    ["TopMetal1", 625.600, 637.820],
    ["TopMetal1", 676.000, 8.560],
    ["TopMetal1", 676.000, 637.820],
    ["TopMetal1", 726.400, 8.560],
    ["TopMetal1", 726.400, 637.820],
    ["TopMetal1", 776.800, 8.560],
    ["TopMetal1", 776.800, 637.820],
    ["TopMetal1", 827.200, 8.560],
    ["TopMetal1", 827.200, 637.820],
    ["TopMetal1", 877.600, 8.560],
    ["TopMetal1", 877.600, 637.820],
    ["TopMetal1", 928.000, 8.560],
    ["TopMetal1", 928.000, 637.820],
    ["TopMetal1", 978.400, 8.560],
    ["TopMetal1", 978.400, 637.820],
    ["TopMetal1", 1028.800, 8.560],
    ["TopMetal1", 1028.800, 637.820],
    ["TopMetal1", 1079.200, 8.560],
    ["TopMetal1", 1079.200, 637.820],
    ["TopMetal1", 1129.600, 8.560],
    ["TopMetal1", 1129.600, 637.820],
    ["TopMetal1", 1180.000, 8.560],
    ["TopMetal1", 1180.000, 637.820],
    ["TopMetal1", 1230.400, 8.560],
    ["TopMetal1", 1230.400, 637.820],
    ["TopMetal1", 1280.800, 8.150],
    ["TopMetal1", 1280.800, 637.820],
    ["TopMetal1", 1331.200, 8.150],
    ["TopMetal1", 1331.200, 637.820],
    ["TopMetal1", 1381.600, 8.150],
    ["TopMetal1", 1381.600, 637.820],
    ["TopMetal1", 1432.000, 8.150],
    ["TopMetal1", 1432.000, 637.820],
    ["TopMetal1", 1482.400, 8.150],
    ["TopMetal1", 1482.400, 637.820],
    ["TopMetal1", 1532.800, 8.150],
    ["TopMetal1", 1532.800, 637.820],
    ["TopMetal1", 1583.200, 8.150],
    ["TopMetal1", 1583.200, 637.820],
    ["TopMetal1", 1633.600, 8.150],
    ["TopMetal1", 1633.600, 637.820],
    ["TopMetal1", 1684.000, 8.150],
    ["TopMetal1", 1684.000, 637.820],
    ["TopMetal1", 1734.400, 8.150],
    ["TopMetal1", 1734.400, 637.820],
    ["TopMetal1", 1784.800, 8.560],
    ["TopMetal1", 1784.800, 637.820],
    ["TopMetal1", 1835.200, 8.560],
    ["TopMetal1", 1835.200, 637.820],
    ["TopMetal1", 1885.600, 8.560],
    ["TopMetal1", 1885.600, 637.820],
    ["TopMetal1", 1936.000, 8.560],
    ["TopMetal1", 1936.000, 637.820],
    ["TopMetal1", 1986.400, 8.560],
    ["TopMetal1", 1986.400, 637.820],
    ["TopMetal1", 2036.800, 8.560],
    ["TopMetal1", 2036.800, 637.820],
    ["TopMetal1", 2087.200, 8.560],
    ["TopMetal1", 2087.200, 637.820],
    ["TopMetal1", 2137.600, 8.560],
    ["TopMetal1", 2137.600, 637.820],
    ["TopMetal1", 2188.000, 8.560],
    ["TopMetal1", 2188.000, 637.820],
    ["TopMetal1", 2238.400, 8.560],
    ["TopMetal1", 2238.400, 637.820],
    ["TopMetal1", 2288.800, 8.560],
    ["TopMetal1", 2288.800, 637.820],
    ["TopMetal1", 2339.200, 8.560],
    ["TopMetal1", 2339.200, 637.820],
    ["TopMetal1", 2389.600, 8.560],
    ["TopMetal1", 2389.600, 637.820],
    ["TopMetal1", 2440.000, 8.560],
    ["TopMetal1", 2440.000, 637.820],
    ["TopMetal1", 2490.400, 8.560],
    ["TopMetal1", 2490.400, 637.820],
    ["TopMetal1", 2540.800, 8.560],
    ["TopMetal1", 2540.800, 637.820],
]
