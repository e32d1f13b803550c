source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)

# DATABASE
foreach lib $liberty(slow_1p08V_125C) { read_liberty $lib }
read_db $build/final.odb
read_spef $views/${top}_slow_1p08V_125C.spef

# CONSTRAINTS
# Read with the tree built, so the port delays name their reference registers and the file stands alone.
set ::clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
write_sdc $views/$top.$mode.sdc
