# CLOCKS
create_clock -name clk -period 8.316 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# MODE
# Scan is off: scan_en holds every flop on D and every clock gate on its enable, and scan_mode
# selects the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clutha_htc.common.sdc]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival pclk]

# HIT STREAM
set hit_inputs [get_ports {hit_valid hit_data[*] hit_sof hit_eof}]
set_input_delay {*}$core_edge -max 3.3 $hit_inputs
set_input_delay {*}$core_edge -min 0.0 $hit_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]

# CLUSTER STREAM
set cluster_outputs [get_ports {clu_valid clu_data[*] clu_last}]
set_input_delay {*}$core_edge -max 3.7 [get_ports clu_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports clu_ready]
set_output_delay {*}$core_edge -max 3.7 $cluster_outputs
set_output_delay {*}$core_edge -min 0.0 $cluster_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$register_edge -max 16.0 $apb_inputs
set_input_delay {*}$register_edge -min 0.0 $apb_inputs
set_output_delay {*}$register_edge -max 16.0 $apb_outputs
set_output_delay {*}$register_edge -min 0.0 $apb_outputs

# SCAN
# Chain 7 holds the pclk flops and the other chains the clk flops.
set scan_controls [get_ports {scan_en scan_mode}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 16.0 [concat $scan_controls $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [concat $scan_controls $core_scan_in]
set_input_delay {*}$register_edge -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max 16.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$register_edge -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[7]}]

# Scan data moves only in shift, where these ports are timed at 40 ns. Here scan_en keeps every SCD
# unselected, so only the hold checks of scan_in stay. scan_out needs no exception, since its gate
# holds it low while scan_mode is.
set_false_path -setup -from [get_ports {scan_in[*]}]

# RESETS
# rst_n and presetn are asynchronous and, with scan_mode low, reach only the first stage of their
# synchronizers. Each counts from its own domain's clock, and the bound below is all that times it.
set reset_ports [get_ports {rst_n presetn}]
set reset_synchronizers [get_pins {u_cdc.u_core_rst_*.xdom_meta_q*/D u_cdc.u_regs_rst_*.xdom_meta_q*/D}]
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$register_edge 0.0 [get_ports presetn]
# A reset edge must settle at every synchronizer within one clk period, like a crossing.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports -to $reset_synchronizers
# The synchronizers take either reset edge at any time, so the inputs have no hold check.
set_false_path -hold -from $reset_ports -to $reset_synchronizers
