source flow/settings.tcl
set database $::env(TIMING_DATABASE)
set work $::env(TIMING_WORK)
set label $::env(TIMING_LABEL)

# DATABASE
define_corners slow fast
foreach lib $liberty(slow_1p08V_125C) { read_liberty -corner slow $lib }
foreach lib $liberty($fast_corner) { read_liberty -corner fast $lib }
read_db $database
set ::clock_tree_built 1
# A copy of the constraints from the environment shows that the slack is judged.
read_sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : $sdc_func}]

# PARASITICS
# One nominal extraction, with each corner's capacitance scaled as for the hand-off views.
extract_parasitics -ext_model_file $rcx_rules
write_spef $work/${label}_nominal.spef
set source [open $work/${label}_nominal.spef]
set nominal [read $source]
close $source
foreach {corner view} [list slow slow_1p08V_125C fast $fast_corner] {
    set scaled [open $work/${label}_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $capacitance_scale($view) PF"]
    close $scaled
    read_spef -corner $corner $work/${label}_$corner.spef
}

# ACCUMULATE ENABLE
# The distance cut sits between d_min_q and accumulate_q; in A the enable is fed by nearest_valid_q alone.
set enable [get_pins {u_refit.accumulate_q*/D}]
report_checks -path_delay max -corner slow -to $enable -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -to $enable -digits 3
puts [format "%s accumulate setup %.3f ns" $label [get_property $enable slack_max]]
puts [format "%s accumulate hold %.3f ns" $label [get_property $enable slack_min]]
set misses 0
foreach {check slack} [list setup [get_property $enable slack_max] hold [get_property $enable slack_min]] {
    set verdict [expr {$slack >= 0 ? "ok  " : "MISS"}]
    if {$slack < 0} { incr misses }
    puts [format "%s %s accumulate %s %.3f ns at u_refit.accumulate_q, at least 0" $verdict $label $check $slack]
}
foreach {from pattern} {d_min {u_refit.d_min_q*/CLK} cut {u_refit.cut_q*/CLK}} {
    set paths [find_timing_paths -from [get_pins $pattern] -to $enable -path_delay max -corner slow]
    if {[llength $paths]} {
        report_checks -path_delay max -corner slow -from [get_pins $pattern] -to $enable -digits 3
        puts [format "%s accumulate setup from %s %.3f ns" $label $from [get_property [lindex $paths 0] slack]]
    } else {
        puts "$label accumulate setup from $from: no path"
    }
}

# WHOLE DESIGN
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "%s wns %.3f ns" $label [worst_slack -max]]
puts [format "%s hold %.3f ns" $label [worst_slack -min]]
exit [expr {$misses ? 1 : 0}]
