source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
define_corners slow fast
foreach lib $liberty_slow { read_liberty -corner slow $lib }
foreach lib $liberty_fast { read_liberty -corner fast $lib }
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_settings
set_routing_layers -signal $route_layers

# LAYER ADJUSTMENTS
# Crowded Metal2 slows the router most, so the lower layers keep more of their tracks free.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow that is left, and the stage fails with it.
global_route -congestion_report_file $build/logs/groute_congestion.rpt -verbose

# TIMING ON THE ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# SAVE
write_db $build/groute.odb
write_def $build/groute.def
