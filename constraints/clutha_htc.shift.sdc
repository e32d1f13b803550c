# CLOCKS
# The tester runs both clocks at 25 MHz while it shifts.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# MODE
# scan_en selects SCD on every flop and opens every clock gate; scan_mode routes the reset ports
# around their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] clutha_htc.common.sdc]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival pclk]

# PORTS
# Every port has 16 ns each way. Chain 7, the APB port and presetn belong to pclk, the rest to clk.
set register_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[7]}]
set register_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set core_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk pclk} && $port ni $register_inputs} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $register_outputs} { lappend core_outputs $port }
}
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$register_edge -max 16.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 16.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs
