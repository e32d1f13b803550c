source flow/settings.tcl
set build $::env(FLOW_BUILD)

set ::clock_tree_built 1
set database $build/cts.odb
source flow/scenes.tcl

# LAYER ADJUSTMENTS
# Crowded Metal2 slows the router most, so the lower layers keep more of their tracks free.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow that is left, and the stage fails with it.
global_route -congestion_report_file $build/logs/groute_congestion.rpt -verbose

# REPAIRS ON THE ROUTES
# Capacitance and slew keep a margin, because sign-off reads the wires 12% heavier at the slow corner.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "groute: %s setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}

# SAVE
write_db $build/groute.odb
write_def $build/groute.def
