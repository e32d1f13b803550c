source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)

# DATABASE
define_corners slow fast
foreach lib $liberty(slow_1p08V_125C) { read_liberty -corner slow $lib }
foreach lib $liberty($fast_corner) { read_liberty -corner fast $lib }
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef -corner slow $views/${top}_slow_1p08V_125C.spef
read_spef -corner fast $views/${top}_$fast_corner.spef

# PATHS
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3

source flow/k_paths.tcl

puts [format "wns %.3f ns" [worst_slack -max]]
puts [format "tns %.3f ns" [total_negative_slack -max]]
puts [format "hold %.3f ns" [worst_slack -min]]
puts [format "hold_tns %.3f ns" [total_negative_slack -min]]
