source flow/settings.tcl
set build $::env(FLOW_BUILD)

set ::clock_tree_built 1
set database $build/groute.odb
source flow/scenes.tcl
set_thread_count $route_threads

# DETAILED ROUTE
# The router repairs antennas that the diodes of the global route left, with bridges and more diodes.
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build/logs/droute_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
check_antennas

# SAVE
write_db $build/droute.odb
write_def $build/droute.def
