source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} { set mode $::env(VIEW_MODE) }

# ONE CORNER
# With several corners in one session every view would get the slow clock-to-output.
foreach lib $liberty($corner) { read_liberty $lib }
read_db $build/final.odb
read_spef $views/${top}_$corner.spef

# CONSTRAINTS
# The copies of the constraints have no set_driving_cell, which the model would count into every arc
# from the clock port.
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail [dict get [list func $sdc_func shift $sdc_shift] $mode]]

# MODEL
# The functional view keeps the plain names. The shift view is a library of its own, so that chip
# integration can load it beside the functional one.
set name ${top}_$corner
if {$mode ne "func"} { set name ${top}_${mode}_$corner }
write_timing_model -library_name $name -cell_name $top $views/$name.lib
