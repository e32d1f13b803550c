# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# CROSSINGS
# Controls reach clk as a held bus behind a request toggle, and counter snapshots reach pclk the same
# way. Every register that captures from the other clock is named xdom_*.
set into_core [get_pins {u_cdc.xdom_peak_thr_q*/D u_cdc.xdom_hit_thr_q*/D u_cdc.xdom_spare_q*/D
    u_cdc.u_ctrl_req_sync.xdom_meta_q*/D}]
set into_registers [get_pins {u_cdc.xdom_frames_q*/D u_cdc.xdom_hits_q*/D u_cdc.xdom_dropped_q*/D
    u_cdc.xdom_clusters_q*/D u_cdc.xdom_satvotes_q*/D u_cdc.u_ctrl_ack_sync.xdom_meta_q*/D
    u_cdc.u_snap_req_sync.xdom_meta_q*/D}]

# The clocks are asynchronous, so the controls and their toggle only need to settle within one clk
# period: 8.0 ns from launch to capture, clock latency left out.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
# The held bus is still while it is captured, and the toggle passes a synchronizer, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to $into_core
# Snapshots and their toggle into pclk get the same bound as the controls.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $into_registers
# Snapshots are held while pclk captures them, so no hold check.
set_false_path -hold -from [get_clocks clk] -to $into_registers
