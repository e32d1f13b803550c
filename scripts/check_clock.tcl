source flow/settings.tcl
set layout_def $::env(CHECK_DEF)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set misses 0

proc judge {ok text} {
    upvar #0 misses misses judged judged
    if {!$judged} {
        puts "note $text (not judged at this corner)"
    } elseif {$ok} {
        puts "ok   $text"
    } else {
        puts "MISS $text"
        incr misses
    }
}

# LAYOUT AT ONE CORNER
# The targets are set at the slow corner. Other corners are reported for the integration notes.
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : $slow_corner}]
set judged [expr {$corner eq $slow_corner}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty($corner) { read_liberty $lib }
puts "corner $corner"
read_def $layout_def
set ::clock_tree_built 1
read_sdc $sdc_func
source $rc_settings
if {$spef ne ""} {
    read_spef $spef
} else {
    puts "note no parasitics given, wires estimated from the placement"
    estimate_parasitics -placement
}

# The targets are for the tree itself, so the OCV derates of the constraints are taken off.
unset_timing_derate

# LATENCIES
# Every register clock pin counts, spare flops too; SRAMs and clock gates are reported apart.
set block [ord::get_db_block]
foreach clock {clk pclk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set latency [get_property $pin arrival_max_rise]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $latency
        } else {
            lappend registers [list $latency [get_full_name $pin]]
        }
    }
    set registers [lsort -real -index 0 $registers]
    set earliest [lindex $registers 0 0]
    set latest [lindex $registers end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 0 }]] / [llength $registers]}]
    puts [format "latency %s: %d registers, %.3f to %.3f ns, mean %.3f ns" $clock [llength $registers] \
        $earliest $latest $mean]
    puts [format "  earliest %s, latest %s" [lindex $registers 0 1] [lindex $registers end 1]]
    judge [expr {$latest - $earliest < $clock_skew_target}] [format "%s register skew %.3f ns is under %.3f ns" \
        $clock [expr {$latest - $earliest}] $clock_skew_target]
    judge [expr {$latest < $clock_insertion_target}] [format "%s insertion %.3f ns is under %.3f ns" \
        $clock $latest $clock_insertion_target]
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        puts [format "latency %s SRAM clock pins: %d, %.3f to %.3f ns, %.3f to %.3f ns ahead of the register mean" \
            $clock [llength $macros] [lindex $macros 0] [lindex $macros end] \
            [expr {$mean - [lindex $macros end]}] [expr {$mean - [lindex $macros 0]}]]
    }
}

# VERDICT
if {!$judged} {
    puts "check_clock: reported at $corner, judged only at $slow_corner"
} else {
    puts [expr {$misses ? "check_clock: $misses misses" : "check_clock: all targets met"}]
}
exit [expr {$misses ? 1 : 0}]
