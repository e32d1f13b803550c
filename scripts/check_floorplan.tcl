source flow/settings.tcl
set build $::env(FLOW_BUILD)
set layout_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/placed.def"}]
set scan_def [expr {[info exists ::env(CHECK_SCAN_DEF)] ? $::env(CHECK_SCAN_DEF) : "$build/scan.def"}]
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

# STARTING UTILIZATION
# Ours counts the cells of the scan-replaced netlist against the core less the macros; the tool's
# counts the macros as used core, which would hide the density in the channels.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty_slow { read_liberty $lib }
read_def $scan_def
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set ours [expr {$cell_area / ($core_area - $macro_area)}]
set tools [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.2f%% of the core less the macros (specification), %.2f%% of the core (tool)" \
    [expr {100 * $ours}] [expr {100 * $tools}]]
if {[info exists final_cell_budget]} {
    # An outline drawn from the final cell area: the budget must fill the core less the macros to the
    # planned final utilization, and the starting figure is what that leaves.
    set planned [expr {$final_cell_budget / ($core_area - $macro_area)}]
    judge [expr {abs($planned - $final_utilization_target) <= $utilization_tolerance}] [format \
        "final cell budget of %.0f um2 fills %.2f%%, within %.1f points of the planned %.1f%%" \
        $final_cell_budget [expr {100 * $planned}] [expr {100 * $utilization_tolerance}] \
        [expr {100 * $final_utilization_target}]]
    judge [expr {$ours < $place_density}] [format "placement density %.2f lies above the starting %.2f%%" \
        $place_density [expr {100 * $ours}]]
} elseif {[info exists outline_cell_area]} {
    # A drop-in on another stepping's outline: that stepping's cell area must fill this core to the
    # starting utilization, and the placement density must lie above this stepping's own start.
    set planned [expr {$outline_cell_area / ($core_area - $macro_area)}]
    judge [expr {abs($planned - $utilization) <= $utilization_tolerance}] [format \
        "outline cell area of %.0f um2 fills %.2f%%, within %.1f points of %.0f%%" $outline_cell_area \
        [expr {100 * $planned}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
    judge [expr {$ours < $place_density}] [format "placement density %.2f lies above the starting %.2f%%" \
        $place_density [expr {100 * $ours}]]
} else {
    judge [expr {abs($ours - $utilization) <= $utilization_tolerance}] [format \
        "starting utilization %.2f%% is within %.1f points of %.0f%%" [expr {100 * $ours}] \
        [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
}
ord::clear

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty_slow { read_liberty $lib }
read_def $layout_def
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.005}] [format "die %.2f x %.2f um has aspect %.3f:1" \
    [microns [$die dx]] [microns [$die dy]] $aspect]

# MACROS
set macro_count 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    regexp {(?:^|[./])u_(bank|hits)(\d+)(?:[./]|$)} [$inst getName] -> kind index
    set macro($kind$index) $inst
    lappend macro_boxes [$inst getBBox]
}
judge [expr {$macro_count == 10}] "$macro_count macros"

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach row [list [lsearch -all -inline -not $north_row opening] [lsearch -all -inline -not $south_row opening]] \
        edge {top bottom} orient {R0 MX} {
    set previous {}
    foreach name $row {
        if {![info exists macro($name)]} {
            judge 0 "macro $name exists"
            continue
        }
        set inst $macro($name)
        set box [$inst getBBox]
        judge [expr {[$inst getOrient] eq $orient}] "$name is $orient (is [$inst getOrient])"
        set flush [expr {$edge eq "top" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        judge $flush "$name is flush with the $edge core edge"
        judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] "$name lies in the core"
        judge [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name is on the manufacturing grid"
        judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "$name is fixed"
        if {$previous ne ""} {
            set gap [microns [expr {[$box xMin] - [[$macro($previous) getBBox] xMax]}]]
            judge [expr {$gap >= 10.0}] [format "%s is %.1f um east of %s" $name $gap $previous]
        }
        set previous $name
    }
}

# KEEP-OUTS
# Every macro's pin edge has a blockage the depth of the pin halo, and no cell enters it or the side halo.
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set pin_halo [expr {round($macro_pin_halo * $dbu)}]
set side_halo [expr {round($macro_side_halo * $dbu)}]
set keepouts {}
foreach name [array names macro] {
    set box [$macro($name) getBBox]
    if {[$macro($name) getOrient] eq "R0"} {
        set strip [list [$box xMin] [expr {[$box yMin] - $pin_halo}] [$box xMax] [$box yMin]]
    } else {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_halo}]]
    }
    set covered 0
    foreach blockage $blockages {
        lassign $strip x1 y1 x2 y2
        if {[$blockage xMin] <= $x1 && [$blockage xMax] >= $x2 && [$blockage yMin] <= $y1 && [$blockage yMax] >= $y2} {
            set covered 1
        }
    }
    judge $covered "$name has a blockage of $macro_pin_halo um along its pin edge"
    lappend keepouts $strip [list [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $side_halo}] \
        [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $side_halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            break
        }
    }
}
judge [expr {$intruders == 0}] "$intruders cells inside the macros' halos"

# PINS
# Each opening lies between the macros that flank it in its row; the west pins lie between the rows.
proc flanks {row} {
    set at [lsearch $row opening]
    list [lindex $row [expr {$at - 1}]] [lindex $row [expr {$at + 1}]]
}
lassign [flanks $north_row] north_west north_east
lassign [flanks $south_row] south_west south_east
set north_x1 [[$macro($north_west) getBBox] xMax]
set north_x2 [[$macro($north_east) getBBox] xMin]
set south_x1 [[$macro($south_west) getBBox] xMax]
set south_x2 [[$macro($south_east) getBBox] xMin]
set west_y1 [tcl::mathfunc::max {*}[lmap name [lsearch -all -inline -not $south_row opening] {
    [$macro($name) getBBox] yMax }]]
set west_y2 [tcl::mathfunc::min {*}[lmap name [lsearch -all -inline -not $north_row opening] {
    [$macro($name) getBBox] yMin }]]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[string match hit_* $name]} {
        set ok [expr {[$box yMax] == [$die yMax] && $x > $north_x1 && $x < $north_x2 && $layer eq $pin_layer_vertical}]
    } elseif {[string match clu_* $name]} {
        set ok [expr {[$box yMin] == [$die yMin] && $x > $south_x1 && $x < $south_x2 && $layer eq $pin_layer_vertical}]
    } else {
        set ok [expr {[$box xMin] == [$die xMin] && $y > $west_y1 && $y < $west_y2 && $layer eq $pin_layer_horizontal}]
    }
    if {!$ok} { lappend misplaced $name }
}
judge [expr {![llength $misplaced]}] "pins by edge: hit_* north between $north_west and $north_east, clu_* south\
    between $south_west and $south_east, the rest west between the rows ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# LAYERS
# Signals may use Metal1 to Metal5 only, the grid Metal1, Metal5 and TopMetal1, and nothing TopMetal2.
set layer_names [lmap layer [[ord::get_db_tech] getLayers] { $layer getName }]
lassign [split $route_layers -] low high
judge [expr {[lsearch $layer_names $low] >= [lsearch $layer_names Metal1]
    && [lsearch $layer_names $high] <= [lsearch $layer_names Metal5]}] "signal routing on $route_layers"
set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq $chip_layer} { incr chip_shapes }
            } elseif {[[$wire getTechLayer] getName] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $chip_layer} { incr chip_shapes }
        }
    }
}
judge [expr {$chip_shapes == 0}] "$chip_shapes shapes on $chip_layer"
foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    judge [expr {[llength $layers] && [lsort -unique $layers] eq $strap_layer}] \
        "$supply pins on [lsort -unique $layers]"
}

# SCAN CHAINS
# A chain runs from scan_in[i] through SCD and Q of each flop, buffers allowed between them, to scan_out[i]
# through its scan_mode gate.
set domain {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        dict set domain [[$block findInst [get_full_name $cell]] getName] $clock
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match *sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_loads [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

# The last flop reaches its port through buffers and the AND gate that holds the port low unless
# scan_mode is high.
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend nets {*}[buffered_nets [[$inst getFirstOutput] getNet]]
        }
    }
    return $nets
}

proc scan_outputs {net} {
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    set mode_nets [buffered_nets [[[$net getBlock] findBTerm scan_mode] getNet]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set follow [regexp {^sg13g2_(buf|inv)_} $master]
        if {[regexp {^sg13g2_and2_} $master]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            set follow [expr {[[$inst findITerm $other] getNet] in $mode_nets}]
        }
        if {$follow} {
            lappend found {*}[scan_outputs [[$inst getFirstOutput] getNet]]
        }
    }
    return $found
}

set stitched [expr {[[$block findBTerm {scan_in[0]}] getNet] ne "NULL"
    && [llength [scan_loads [[$block findBTerm {scan_in[0]}] getNet]]]}]
if {!$stitched} {
    puts "note chains are not stitched yet"
} else {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set last {}
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} break
            set inst [lindex $loads 0]
            set name [$inst getName]
            if {[dict get $scan_flops $name]} {
                judge 0 "chain $chain passes $name a second time"
                break
            }
            dict set scan_flops $name 1
            lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
            set last $name
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        judge [expr {"scan_out\[$chain\]" in [scan_outputs $net]}] "chain $chain ends at scan_out\[$chain\]"
        set want [expr {$chain == $scan_chains - 1 ? "pclk" : "clk"}]
        judge [expr {[lsort -unique $clocks] eq $want}] "chain $chain has $length flops, all on $want"
        judge [expr {![string match *xdom_* $last]}] "chain $chain does not end on a crossing register ($last)"
    }
    set loose [llength [lsearch -all [dict values $scan_flops] 0]]
    judge [expr {$loose == 0}] "$loose scan flops outside the chains"

    # scan_en reaches every flop through a tree of at most eight loads a net.
    set wide 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
        if {[llength $loads] > 8} { incr wide }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    judge [expr {$wide == 0}] "scan_en tree: $wide nets with more than eight loads"
}

# SPARES
# The spares hold 2 to 3% of the cell area and spread over the rows; each focus group sits beside the
# registers that it serves.
set spare_area 0.0
set logic_area 0.0
set spare_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [area $master]}]
        if {[string match spare_grid*_0 [$inst getName]]} { lappend spare_points [$inst getBBox] }
    } else {
        set logic_area [expr {$logic_area + [area $master]}]
    }
}
set share [expr {100.0 * $spare_area / $logic_area}]
judge [expr {$share >= 2.0 && $share <= 3.0}] [format "spares hold %.2f%% of the cell area" $share]
set columns [llength [lsort -unique [lmap box $spare_points { expr {[$box xMin] * 4 / [$die dx]} }]]]
set bands [llength [lsort -unique [lmap box $spare_points { expr {[$box yMin] * 4 / [$die dy]} }]]]
judge [expr {$columns == 4 && $bands >= 3}] \
    "[llength $spare_points] spare groups reach all four quarters of the length and $bands of the height"
foreach {label pattern clock} $spare_focus {
    set targets {}
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_${label}_* $name]} {
            lappend spares [$inst getBBox]
        } elseif {[string match $pattern $name] && ![string match spare_* $name]
                  && [string match *df* [[$inst getMaster] getName]]} {
            lappend targets [$inst getBBox]
        }
    }
    set nearest 1e9
    foreach spare $spares {
        foreach target $targets {
            set gap [expr {hypot([$spare xMin] - [$target xMin], [$spare yMin] - [$target yMin])}]
            set nearest [expr {min($nearest, [microns $gap])}]
        }
    }
    judge [expr {[llength $spares] && $nearest <= 50.0}] \
        [format "spare group %s lies %.1f um from the nearest of its %d registers" $label $nearest [llength $targets]]
}

# VERDICT
puts [expr {$misses ? "check_floorplan: $misses misses" : "check_floorplan: all targets met"}]
exit [expr {$misses ? 1 : 0}]
