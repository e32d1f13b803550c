source flow/settings.tcl
set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
set misses 0

proc judge {ok text} {
    upvar #0 misses misses
    if {$ok} {
        puts "ok   $text"
    } else {
        puts "MISS $text"
        incr misses
    }
}

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/placed.odb

# CONSTRAINTS
# Any warning while the SDC is read (an object that matches nothing, an exception that does nothing)
# and any finding of check_setup (an unconstrained endpoint above all) is a miss.
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
with_output_to_variable read_text { read_sdc $sdc }
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $read_text]
judge [expr {![llength $warnings]}] "$sdc reads without warnings [lrange $warnings 0 4]"
source $rc_settings
estimate_parasitics -placement
with_output_to_variable setup_text { check_setup -verbose }
set findings [regexp -all -inline -line {^Warning: .*$} $setup_text]
judge [expr {![llength $findings]}] "check_setup in $mode is clean $findings"
if {[llength $findings]} { puts $setup_text }

# PLACEMENT
set placement_error [catch { check_placement -verbose } message]
judge [expr {!$placement_error}] "check_placement passes $message"
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""} }] .]
set overlaps 0
foreach inst $macros {
    set box [$inst getBBox]
    judge [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
        && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "[$inst getName] lies in the core on the manufacturing grid"
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box xMax] > [$box2 xMin]
            && [$box yMin] < [$box2 yMax] && [$box yMax] > [$box2 yMin]} { incr overlaps }
    }
}
judge [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs of macros"

# POWER GRID
foreach net {VDD VSS} {
    with_output_to_variable grid_text { set grid_error [catch { check_power_grid -net $net } grid_message] }
    set unconnected [regexp -all -inline -line {^.*(?:Unconnected|unconnected|not connected).*$} $grid_text]
    judge [expr {!$grid_error && ![llength $unconnected]}] \
        "check_power_grid on $net finds every supply pin connected $grid_message [lrange $unconnected 0 2]"
}

# VERDICT
puts [expr {$misses ? "check_flow: $misses misses in $mode" : "check_flow: clean in $mode"}]
exit [expr {$misses ? 1 : 0}]
