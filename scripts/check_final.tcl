source flow/settings.tcl
set layout_def $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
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

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty_slow { read_liberty $lib }
read_def $layout_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.005}] [format "die %.2f x %.2f um has aspect %.3f:1" \
    [microns [$die dx]] [microns [$die dy]] $aspect]

# UTILIZATION
# Cells over the core less the macros, as the specification defines it; fill is no cell. Spares are
# counted apart for their share, which is taken of all other cells.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set fill_area 0.0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {$name in $fill_cells} {
        set fill_area [expr {$fill_area + [area $master]}]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + [area $master]}] }
        if {[string match *decap* $name]} { incr decaps }
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set ours [expr {$cell_area / ($core_area - $macro_area)}]
set tools [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.0f um2 of cells, %.2f%% of the core less the macros (specification), %.2f%% of the core (tool)" \
    $cell_area [expr {100 * $ours}] [expr {100 * $tools}]]
judge [expr {$ours <= $final_utilization_limit}] [format "final utilization %.2f%% is at most %.0f%%" \
    [expr {100 * $ours}] [expr {100 * $final_utilization_limit}]]
judge [expr {$decaps == 0}] "$decaps decap cells"
puts [format "fill: %.0f um2 in fill cells" $fill_area]

# SPARES
lassign $spare_share_range low high
set share [expr {$spare_area / ($cell_area - $spare_area)}]
judge [expr {$share >= $low && $share <= $high}] [format "spares hold %.0f um2, %.2f%% of the other cells" \
    $spare_area [expr {100 * $share}]]

# SCAN ENABLE TREE
# scan_en reaches every flop through a tree of at most eight loads a net.
set wide {}
set nets [list [[$block findBTerm scan_en] getNet]]
set reached 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
        }
    }
    if {$loads > 8} { lappend wide [$net getName] }
}
judge [expr {![llength $wide]}] "scan_en tree reaches $reached scan enables, [llength $wide] nets with more than eight loads [lrange $wide 0 2]"

# B STEPPING MARGIN
# The distance cut will sit between d_min_q and the accumulate enable, so A keeps its slack there. A copy
# of the constraints from the environment shows that the bar is judged.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]
read_spef $spef
set slack [get_property [get_pins {u_refit.accumulate_q*/D}] slack_max]
if {$accumulate_margin eq ""} {
    puts [format "note slack at u_refit.accumulate_q is %.3f ns; no margin is kept, since the cut is in this stepping's RTL" $slack]
} else {
    judge [expr {$slack >= $accumulate_margin}] [format "slack at u_refit.accumulate_q is %.3f ns, at least %.1f ns" \
        $slack $accumulate_margin]
}

# VERDICT
puts [expr {$misses ? "check_final: $misses misses" : "check_final: all targets met"}]
exit [expr {$misses ? 1 : 0}]
