# The E stepping: six lines a frame with the distance cut and the saturation flag in its RTL, on all
# layers as a drop-in for A (make STEPPING=e ...). Modes, scan, crossings and feed points are A's.
name = "clutha_htc_e"
include = "signoff/clutha_htc_e.limits.toml"
design = "designs/clutha_htc_e.json"

[files]
synth = "build/flow_e/synth/clutha_htc.v"
def = "build/flow_e/final.def"
gds = "build/flow_e/final.gds"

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
# The chip is assumed to join each TopMetal1 strap of the block where its own TopMetal2 supply rails cross
# the block's north and south edges, so every strap is fed at both ends. The points are printed by
# scripts/power_sources.tcl (make power-sources) and follow the outline, which is fixed at RTL freeze.
[power]
workload = "+test=workload"
sources.VDD = [
    ["TopMetal1", 46.960, 8.560],
    ["TopMetal1", 46.960, 675.620],
    ["TopMetal1", 97.360, 8.560],
    ["TopMetal1", 97.360, 675.620],
    ["TopMetal1", 147.760, 8.560],
    ["TopMetal1", 147.760, 675.620],
    ["TopMetal1", 198.160, 8.560],
    ["TopMetal1", 198.160, 675.620],
    ["TopMetal1", 248.560, 8.560],
    ["TopMetal1", 248.560, 675.620],
    ["TopMetal1", 298.960, 8.560],
    ["TopMetal1", 298.960, 675.620],
    ["TopMetal1", 349.360, 8.560],
    ["TopMetal1", 349.360, 675.620],
    ["TopMetal1", 399.760, 8.560],
    ["TopMetal1", 399.760, 675.620],
    ["TopMetal1", 450.160, 8.560],
    ["TopMetal1", 450.160, 675.620],
    ["TopMetal1", 500.560, 8.560],
    ["TopMetal1", 500.560, 675.620],
    ["TopMetal1", 550.960, 8.560],
    ["TopMetal1", 550.960, 675.620],
    ["TopMetal1", 601.360, 8.560],
    ["TopMetal1", 601.360, 675.620],
    ["TopMetal1", 651.760, 8.560],
    ["TopMetal1", 651.760, 675.620],
    ["TopMetal1", 702.160, 8.560],
    ["TopMetal1", 702.160, 675.620],
    ["TopMetal1", 752.560, 8.560],
    ["TopMetal1", 752.560, 675.620],
    ["TopMetal1", 802.960, 8.560],
    ["TopMetal1", 802.960, 675.620],
    ["TopMetal1", 853.360, 8.560],
    ["TopMetal1", 853.360, 675.620],
    ["TopMetal1", 903.760, 8.560],
    ["TopMetal1", 903.760, 675.620],
    ["TopMetal1", 954.160, 8.560],
    ["TopMetal1", 954.160, 675.620],
    ["TopMetal1", 1004.560, 8.560],
    ["TopMetal1", 1004.560, 675.620],
    ["TopMetal1", 1054.960, 8.560],
    ["TopMetal1", 1054.960, 675.620],
    ["TopMetal1", 1105.360, 8.560],
    ["TopMetal1", 1105.360, 675.620],
    ["TopMetal1", 1155.760, 8.560],
    ["TopMetal1", 1155.760, 675.620],
    ["TopMetal1", 1206.160, 8.560],
    ["TopMetal1", 1206.160, 675.620],
    ["TopMetal1", 1256.560, 8.560],
    ["TopMetal1", 1256.560, 675.620],
    ["TopMetal1", 1306.960, 8.560],
    ["TopMetal1", 1306.960, 676.030],
    ["TopMetal1", 1357.360, 8.560],
    ["TopMetal1", 1357.360, 676.030],
    ["TopMetal1", 1407.760, 8.560],
    ["TopMetal1", 1407.760, 676.030],
    ["TopMetal1", 1458.160, 8.560],
    ["TopMetal1", 1458.160, 676.030],
    ["TopMetal1", 1508.560, 8.560],
    ["TopMetal1", 1508.560, 675.620],
    ["TopMetal1", 1558.960, 8.560],
    ["TopMetal1", 1558.960, 675.620],
    ["TopMetal1", 1609.360, 8.560],
    ["TopMetal1", 1609.360, 675.620],
    ["TopMetal1", 1659.760, 8.560],
    ["TopMetal1", 1659.760, 675.620],
    ["TopMetal1", 1710.160, 8.560],
    ["TopMetal1", 1710.160, 675.620],
    ["TopMetal1", 1760.560, 8.560],
    ["TopMetal1", 1760.560, 675.620],
    ["TopMetal1", 1810.960, 8.560],
    ["TopMetal1", 1810.960, 675.620],
    ["TopMetal1", 1861.360, 8.560],
    ["TopMetal1", 1861.360, 675.620],
    ["TopMetal1", 1911.760, 8.560],
    ["TopMetal1", 1911.760, 675.620],
    ["TopMetal1", 1962.160, 8.560],
    ["TopMetal1", 1962.160, 675.620],
    ["TopMetal1", 2012.560, 8.560],
    ["TopMetal1", 2012.560, 675.620],
    ["TopMetal1", 2062.960, 8.560],
    ["TopMetal1", 2062.960, 675.620],
    ["TopMetal1", 2113.360, 8.560],
    ["TopMetal1", 2113.360, 675.620],
    ["TopMetal1", 2163.760, 8.560],
    ["TopMetal1", 2163.760, 675.620],
    ["TopMetal1", 2214.160, 8.560],
    ["TopMetal1", 2214.160, 675.620],
    ["TopMetal1", 2264.560, 8.560],
    ["TopMetal1", 2264.560, 675.620],
    ["TopMetal1", 2314.960, 8.560],
    ["TopMetal1", 2314.960, 675.620],
    ["TopMetal1", 2365.360, 8.560],
    ["TopMetal1", 2365.360, 675.620],
    ["TopMetal1", 2415.760, 8.560],
    ["TopMetal1", 2415.760, 675.620],
    ["TopMetal1", 2466.160, 8.560],
    ["TopMetal1", 2466.160, 675.620],
    ["TopMetal1", 2516.560, 8.560],
    ["TopMetal1", 2516.560, 675.620],
    ["TopMetal1", 2566.960, 8.560],
    ["TopMetal1", 2566.960, 675.620],
    ["TopMetal1", 2617.360, 8.560],
    ["TopMetal1", 2617.360, 675.620],
    ["TopMetal1", 2667.760, 8.560],
    ["TopMetal1", 2667.760, 675.620],
    ["TopMetal1", 2718.160, 8.560],
    ["TopMetal1", 2718.160, 675.620],
]
sources.VSS = [
    ["TopMetal1", 21.760, 8.560],
    ["TopMetal1", 21.760, 675.620],
    ["TopMetal1", 72.160, 8.560],
    ["TopMetal1", 72.160, 675.620],
    ["TopMetal1", 122.560, 8.560],
    ["TopMetal1", 122.560, 675.620],
    ["TopMetal1", 172.960, 8.560],
    ["TopMetal1", 172.960, 675.620],
    ["TopMetal1", 223.360, 8.560],
    ["TopMetal1", 223.360, 675.620],
    ["TopMetal1", 273.760, 8.560],
    ["TopMetal1", 273.760, 675.620],
    ["TopMetal1", 324.160, 8.560],
    ["TopMetal1", 324.160, 675.620],
    ["TopMetal1", 374.560, 8.560],
    ["TopMetal1", 374.560, 675.620],
    ["TopMetal1", 424.960, 8.560],
    ["TopMetal1", 424.960, 675.620],
    ["TopMetal1", 475.360, 8.560],
    ["TopMetal1", 475.360, 675.620],
    ["TopMetal1", 525.760, 8.560],
    ["TopMetal1", 525.760, 675.620],
    ["TopMetal1", 576.160, 8.560],
    ["TopMetal1", 576.160, 675.620],
    ["TopMetal1", 626.560, 8.560],
    ["TopMetal1", 626.560, 675.620],
    ["TopMetal1", 676.960, 8.560],
    ["TopMetal1", 676.960, 675.620],
    ["TopMetal1", 727.360, 8.560],
    ["TopMetal1", 727.360, 675.620],
    ["TopMetal1", 777.760, 8.560],
    ["TopMetal1", 777.760, 675.620],
    ["TopMetal1", 828.160, 8.560],
    ["TopMetal1", 828.160, 675.620],
    ["TopMetal1", 878.560, 8.150],
    ["TopMetal1", 878.560, 675.620],
    ["TopMetal1", 928.960, 8.150],
    ["TopMetal1", 928.960, 675.620],
    ["TopMetal1", 979.360, 8.150],
    ["TopMetal1", 979.360, 675.620],
    ["TopMetal1", 1029.760, 8.150],
    ["TopMetal1", 1029.760, 675.620],
    ["TopMetal1", 1080.160, 8.150],
    ["TopMetal1", 1080.160, 675.620],
    ["TopMetal1", 1130.560, 8.150],
    ["TopMetal1", 1130.560, 675.620],
    ["TopMetal1", 1180.960, 8.150],
    ["TopMetal1", 1180.960, 675.620],
    ["TopMetal1", 1231.360, 8.150],
    ["TopMetal1", 1231.360, 675.620],
    ["TopMetal1", 1281.760, 8.150],
    ["TopMetal1", 1281.760, 675.620],
    ["TopMetal1", 1332.160, 8.150],
    ["TopMetal1", 1332.160, 675.620],
    ["TopMetal1", 1382.560, 8.150],
    ["TopMetal1", 1382.560, 675.620],
    ["TopMetal1", 1432.960, 8.150],
    ["TopMetal1", 1432.960, 675.620],
    ["TopMetal1", 1483.360, 8.150],
    ["TopMetal1", 1483.360, 675.620],
    ["TopMetal1", 1533.760, 8.150],
    ["TopMetal1", 1533.760, 675.620],
    ["TopMetal1", 1584.160, 8.150],
    ["TopMetal1", 1584.160, 675.620],
    ["TopMetal1", 1634.560, 8.150],
    ["TopMetal1", 1634.560, 675.620],
    ["TopMetal1", 1684.960, 8.150],
    ["TopMetal1", 1684.960, 675.620],
    ["TopMetal1", 1735.360, 8.150],
    ["TopMetal1", 1735.360, 675.620],
    ["TopMetal1", 1785.760, 8.150],
    ["TopMetal1", 1785.760, 675.620],
    ["TopMetal1", 1836.160, 8.150],
    ["TopMetal1", 1836.160, 675.620],
    ["TopMetal1", 1886.560, 8.150],
    ["TopMetal1", 1886.560, 675.620],
    ["TopMetal1", 1936.960, 8.560],
    ["TopMetal1", 1936.960, 675.620],
    ["TopMetal1", 1987.360, 8.560],
    ["TopMetal1", 1987.360, 675.620],
    ["TopMetal1", 2037.760, 8.560],
    ["TopMetal1", 2037.760, 675.620],
    ["TopMetal1", 2088.160, 8.560],
    ["TopMetal1", 2088.160, 675.620],
    ["TopMetal1", 2138.560, 8.560],
    ["TopMetal1", 2138.560, 675.620],
    ["TopMetal1", 2188.960, 8.560],
    ["TopMetal1", 2188.960, 675.620],
    ["TopMetal1", 2239.360, 8.560],
    ["TopMetal1", 2239.360, 675.620],
    ["TopMetal1", 2289.760, 8.560],
    ["TopMetal1", 2289.760, 675.620],
    ["TopMetal1", 2340.160, 8.560],
    ["TopMetal1", 2340.160, 675.620],
    ["TopMetal1", 2390.560, 8.560],
    ["TopMetal1", 2390.560, 675.620],
    ["TopMetal1", 2440.960, 8.560],
    ["TopMetal1", 2440.960, 675.620],
    ["TopMetal1", 2491.360, 8.560],
    ["TopMetal1", 2491.360, 675.620],
    ["TopMetal1", 2541.760, 8.560],
    ["TopMetal1", 2541.760, 675.620],
    ["TopMetal1", 2592.160, 8.560],
    ["TopMetal1", 2592.160, 675.620],
    ["TopMetal1", 2642.560, 8.560],
    ["TopMetal1", 2642.560, 675.620],
    ["TopMetal1", 2692.960, 8.560],
    ["TopMetal1", 2692.960, 675.620],
]
