source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

# SHARE
# Grid groups make up the spare share that the focus groups leave.
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}] }
}
set group_area 0.0
set group_width 0
foreach name [concat $spare_group [lindex $tie_low 0] [lindex $tie_high 0]] {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + [master_area $master]}]
    incr group_width [$master getWidth]
}
set focus_area 0.0
foreach name [concat $spare_focus_group [lindex $tie_low 0] [lindex $tie_high 0]] {
    set focus_area [expr {$focus_area + [master_area [$db findMaster $name]]}]
}
set focus_area [expr {$focus_area * [llength $spare_focus] / 3}]
set grid_groups [expr {int(ceil(($spare_share * $cell_area - $focus_area) / $group_area))}]

# GRID
# A group goes to each point of a square lattice whose whole row piece is free of blockages.
# The pitch shrinks until the lattice holds enough groups, so they spread over every part of the rows.
set rows {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc free_spot {x y width rows blockages site} {
    foreach row $rows {
        lassign $row x1 y1 x2 y2 orient
        if {$y < $y1 || $y >= $y2} continue
        set left [expr {$x1 + (($x - $x1) / $site) * $site}]
        if {$left < $x1 || $left + $width > $x2} continue
        foreach blockage $blockages {
            lassign $blockage bx1 by1 bx2 by2
            if {$left < $bx2 && $left + $width > $bx1 && $y1 < $by2 && $y2 > $by1} { return {} }
        }
        return [list $left $y1 $orient]
    }
    return {}
}

set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set pitch [expr {sqrt($row_area / $grid_groups)}]
while {1} {
    set spots {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
            set spot [free_spot [expr {round($x - $group_width / 2)}] [expr {round($y)}] $group_width \
                $rows $blockages $site_dbu]
            if {[llength $spot]} { lappend spots $spot }
        }
    }
    if {[llength $spots] >= $grid_groups} break
    set pitch [expr {$pitch * 0.97}]
}

# CELLS
# Inputs are tied, flops sit on a clock's leaves with their reset held off, and outputs stay open.
set scan_enable [[$block findBTerm scan_en] getNet]

proc add_group {prefix cells clock} {
    upvar block block db db tie_low tie_low tie_high tie_high scan_enable scan_enable
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] ${prefix}_tie_low]
    [$tie findITerm [lindex $tie_low 1]] connect $low
    set insts [list $tie]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] ${prefix}_tie_high]
    [$tie findITerm [lindex $tie_high 1]] connect $high
    lappend insts $tie
    set index 0
    foreach name $cells {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock }
                RESET_B { $iterm connect $high }
                SCE { $iterm connect $scan_enable }
                default { $iterm connect $low }
            }
        }
        if {![string match *sdf* $name]} { $inst setDoNotTouch 1 }
        lappend insts $inst
        incr index
    }
    foreach inst [lrange $insts 0 1] { $inst setDoNotTouch 1 }
    return $insts
}

set clk_net [[$block findBTerm clk] getNet]
set group 0
foreach spot [lrange $spots 0 [expr {$grid_groups - 1}]] {
    lassign $spot x y orient
    foreach inst [add_group spare_grid$group $spare_group $clk_net] {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr group
}

# The groups beside the refit's d_min register and the register file are placed once these are.
foreach {label pattern clock} $spare_focus {
    add_group spare_$label $spare_focus_group [[$block findBTerm $clock] getNet]
}
global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    }
}
puts [format "spares: %d grid groups at %.1f um pitch, %.0f um2, %.2f%% of the cell area" \
    $grid_groups [expr {$pitch / $dbu}] [expr {$spare_area / $dbu / $dbu}] \
    [expr {100.0 * $spare_area / $cell_area}]]

# SAVE
write_db $build/spares.odb
