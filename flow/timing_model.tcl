source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# With several corners in one session every view would get the slow clock-to-output.
foreach lib $liberty($corner) { read_liberty $lib }
read_db $build/final.odb
read_spef $views/${top}_$corner.spef

# CONSTRAINTS
# The copy of the functional constraints has no set_driving_cell, which the model would count into
# every arc from the clock port.
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $sdc_func]
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
