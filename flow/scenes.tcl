# LIBRARIES, DATABASE AND MODES
# Both modes are timed at the slow and the fast corner, so that repairs also see the shift paths, where
# the resets bypass their synchronizers.
foreach lib [concat $liberty_slow $liberty_fast] { read_liberty $lib }
read_db $database
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $liberty_slow
    define_scene ${mode}_fast -mode $mode -liberty $liberty_fast
}
set_mode func
source $rc_settings
set_routing_layers -signal $route_layers
