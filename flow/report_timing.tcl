source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/placed.odb
read_sdc $sdc_func
source $rc_settings
set_routing_layers -signal $route_layers
estimate_parasitics -placement

# SLOW CORNER
# Clocks are still ideal, so hold is only indicative here.
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -digits 3

# B STEPPING MARGIN
# The distance cut will sit between d_min_q and this D input, which needs 4.5 ns of slack in A.
report_checks -path_delay max -to [get_pins {u_refit.accumulate_q*/D}] -digits 3
puts [format "accumulate %.3f ns" [get_property [get_pins {u_refit.accumulate_q*/D}] slack_max]]

source flow/k_paths.tcl

puts [format "wns %.3f ns" [worst_slack -max]]
puts [format "tns %.3f ns" [total_negative_slack -max]]
puts [format "hold %.3f ns" [worst_slack -min]]
