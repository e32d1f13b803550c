source flow/settings.tcl
set build $::env(FLOW_BUILD)

# LIBRARIES AND NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty_slow { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $sdc_func

# AREAS
# The core is sized on the scan-replaced netlist, so every flop counts at its scan twin's area.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 10} {
    error "expected ten macros, found [llength $macros]"
}

# OUTLINE
# The die is 4:1 and its core less the macros holds the cells at the starting utilization, so the die
# height h solves (4h - 2 margin_x)(h - 2 margin_y) = cells / utilization + macros.
# Rows round up, and the side margins then grow by a few microns to keep both targets, whole sites each.
# A stepping that plans its outline from the final cell area (final_cell_budget, the cells after scan,
# spares, repairs and the clock tree) sizes the core for that budget at its planned final utilization.
# A drop-in stepping takes the outline that another stepping's cell area gave (outline_cell_area) and
# stops unless the die comes out at that stepping's size (outline_die).
if {[info exists final_cell_budget]} {
    set core_target [expr {$final_cell_budget / $final_utilization_target + $macro_area}]
} elseif {[info exists outline_cell_area]} {
    set core_target [expr {$outline_cell_area / $utilization + $macro_area}]
} else {
    set core_target [expr {$cell_area / $utilization + $macro_area}]
}
set a $aspect_ratio
set b [expr {-2.0 * ($core_margin_x + $a * $core_margin_y)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(ceil(($die_height - 2.0 * $core_margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set die_sites [expr {2 * int(round($a * $die_height / (2.0 * $site_width)))}]
set sites [expr {int(round($core_target / $core_height / $site_width))}]
if {($die_sites - $sites) % 2} { incr sites -1 }
set margin_x [expr {($die_sites - $sites) / 2 * $site_width}]
if {$margin_x < $core_margin_x} { error "side margin of $margin_x um is under $core_margin_x um" }
set core_width [expr {$sites * $site_width}]
set die_width [expr {$die_sites * $site_width}]
set core_x1 $margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
if {[info exists outline_die] && [format "%.2f %.2f" $die_width $die_height] ne [format "%.2f %.2f" {*}$outline_die]} {
    error [format "die of %.2f x %.2f um is not the %.2f x %.2f um wanted" $die_width $die_height {*}$outline_die]
}
if {[info exists die_area_limit] && $die_width * $die_height > $die_area_limit} {
    error [format "die of %.0f um2 is over the limit of %.0f um2" [expr {$die_width * $die_height}] $die_area_limit]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: starting utilization %.2f%% of the core less the macros, %.2f%% with them" \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Signal layers get tracks on the site pitch across and on a ninth of a row along, so cell pins sit on them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# MACROS
# Macros are found by master and named by the wrapper instance on their path (u_bank3, u_hits1).
foreach inst $macros {
    if {![regexp {(?:^|[./])u_(bank|hits)(\d+)(?:[./]|$)} [$inst getName] -> kind index]} {
        error "macro [$inst getName] lies in no u_bankN or u_hitsN instance"
    }
    set macro($kind$index) $inst
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc macro_width {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) / [[$inst getBlock] getDefUnits]}
}

proc macro_height {inst} {
    set master [$inst getMaster]
    expr {double([$master getHeight]) / [[$inst getBlock] getDefUnits]}
}

proc place_row {row names orient edge grid} {
    # Each wing packs from its outer core edge inwards; the opening takes what is left in the middle.
    upvar macro macro core_x1 core_x1 core_x2 core_x2 core_y1 core_y1 core_y2 core_y2 macro_spacing spacing
    set split [lsearch $names opening]
    set wings [list [lrange $names 0 [expr {$split - 1}]] [lreverse [lrange $names [expr {$split + 1}] end]]]
    set ends {}
    foreach wing $wings step {1 -1} start [list $core_x1 $core_x2] {
        set x $start
        foreach name $wing {
            set inst $macro($name)
            set width [macro_width $inst]
            set y [expr {$edge eq "top" ? $core_y2 - [macro_height $inst] : $core_y1}]
            set left [expr {$step > 0 ? $x : $x - $width}]
            place_macro -macro_name [$inst getName] -location [list [snap $left $grid] $y] \
                -orientation $orient -exact
            set x [expr {$x + $step * ($width + $spacing)}]
        }
        lappend ends [expr {$x - $step * $spacing}]
    }
    lassign $ends west_end east_end
    if {$east_end - $west_end < $spacing} {
        error "$row row of macros does not fit the core"
    }
    return $ends
}

# Pins of both SRAMs lie along their bottom edge, so the north row is upright and the south row mirrored.
set north_opening [place_row north $north_row R0 top $site_width]
set south_opening [place_row south $south_row MX bottom $site_width]
foreach inst $macros { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# The pin edge of every macro gets a deeper strip without cells, so its pins stay reachable on Metal2 and Metal3.
# Row pieces narrower than row_min_width, as between neighbouring macros, are dropped: no strap would reach them.
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_side_halo -row_min_width $row_min_width
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - round($macro_side_halo * $dbu)}]
    set x2 [expr {[$box xMax] + round($macro_side_halo * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y2 [$box yMin]
        set y1 [expr {$y2 - round($macro_pin_halo * $dbu)}]
    } else {
        set y1 [$box yMax]
        set y2 [expr {$y1 + round($macro_pin_halo * $dbu)}]
    }
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# PINS
# Hit pins sit at the middle of the opening between the hit stores, cluster pins at the middle of the south
# opening, and the rest on the west edge between the two rows of macros.
set north_bottom [expr {$core_y2 - [macro_height $macro(bank0)]}]
set south_top [expr {$core_y1 + [macro_height $macro(bank4)]}]
set hit_pins [lmap port [get_ports {hit_*}] { get_full_name $port }]
set cluster_pins [lmap port [get_ports {clu_*}] { get_full_name $port }]
set west_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $hit_pins && $name ni $cluster_pins} { lappend west_pins $name }
}
# A drop-in stepping takes every pin from another stepping's table (pin_table) instead.
if {[info exists pin_table]} {
    set placed 0
    set table [open $pin_table]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $table
    if {$placed != [llength [get_ports *]]} {
        error "the pin table places $placed pins of [llength [get_ports *]] ports"
    }
} else {
    foreach {pins edge opening} [list $hit_pins top $north_opening $cluster_pins bottom $south_opening] {
        set middle [expr {([lindex $opening 0] + [lindex $opening 1]) / 2.0}]
        set_io_pin_constraint -pin_names $pins -region [format "%s:%.2f-%.2f" $edge \
            [expr {$middle - $pin_window / 2.0}] [expr {$middle + $pin_window / 2.0}]]
    }
    set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" \
        [expr {$south_top + $macro_pin_halo}] [expr {$north_bottom - $macro_pin_halo}]]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
        -min_distance_in_tracks
}

# SAVE
write_db $build/floorplan.odb
write_def $build/floorplan.def
