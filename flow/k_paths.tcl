# PATHS THAT K LENGTHENS
# The refit's line-offset select, the nearest-line select and the peak finder's list merge, each with
# its worst setup slack and the cells on that path. Sourced once timing is set up.
foreach {label from to} {
    offset_select  u_refit.hit_x_q*     u_refit.line_offset_q*
    nearest_select u_refit.distance_q*  {u_refit.nearest_q* u_refit.d_min_q*}
    list_merge     {u_peak.ranked_q* u_peak.list_q*} u_peak.list_q*
} {
    set starts [get_cells $from -filter "is_sequential == true"]
    set ends [get_cells $to -filter "is_sequential == true"]
    set path [find_timing_paths -from $starts -to $ends -path_delay max]
    if {![llength $path]} { error "no timed path from $from to $to" }
    report_checks -from $starts -to $ends -path_delay max -digits 3
    set cells [llength [lsort -unique [lmap point [get_property $path points] { get_full_name [get_property [get_property $point pin] instance] }]]]
    puts [format "kpath %s %.3f ns, %d cells between the registers, from %s" $label [get_property $path slack] \
        [expr {$cells - 2}] \
        [get_full_name [get_property [get_property $path startpoint] instance]]]
}
