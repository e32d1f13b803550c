source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/place.odb
read_sdc $sdc_func
source $rc_settings
set_routing_layers -signal $route_layers

set block [ord::get_db_block]

# DOMAINS
# Every scan flop belongs to exactly one of the two clocks; the pclk flops make a chain of their own.
set domain {}
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match *sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain $inst]} { error "[$inst getName] is clocked by both clocks" }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match *sdf* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        error "scan flop [$inst getName] is clocked by neither clock"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are cut into bands of equal count by height, and each band into an even number of strips,
# which the chain walks east and west in turn, so it starts and ends at the west edge near its ports.
proc snake {insts bands strip_height} {
    set points [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set count [llength $points]
    set chains {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $points [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        set height [expr {[lindex $members end 2] - [lindex $members 0 2]}]
        set strips [expr {max(2, 2 * int(round($height / (2.0 * $strip_height))))}]
        set chain {}
        set size [llength $members]
        for {set strip 0} {$strip < $strips} {incr strip} {
            set part [lrange $members [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
            set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
            foreach point [lsort -integer $order -index 1 $part] { lappend chain [lindex $point 0] }
        }
        lappend chains $chain
    }
    return $chains
}

# CHAINS
set dbu [$block getDefUnits]
set strip_dbu [expr {$scan_strip_height * $dbu}]
set core_flops {}
set register_flops {}
dict for {inst clock} $domain {
    if {$clock eq "clk"} { lappend core_flops $inst } else { lappend register_flops $inst }
}
set chains [snake $core_flops [expr {$scan_chains - 1}] $strip_dbu]
lappend chains {*}[snake $register_flops 1 $strip_dbu]

# A chain never ends on a register that captures from the other clock, as its scan output would
# then carry a synchronizer's first stage to a port.
set stitched {}
foreach chain $chains {
    set last [llength $chain]
    while {[string match *xdom_* [[lindex $chain [incr last -1]] getName]]} {}
    lappend stitched [concat [lreplace $chain $last $last] [lindex $chain $last]]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
    }
    $iterm getNet
}

set scan_out_gate [[ord::get_db] findMaster sg13g2_and2_1]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set index 0
foreach chain $stitched {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    foreach inst $chain {
        set iterm [$inst findITerm SCD]
        $iterm disconnect
        $iterm connect $net
        set net [output_net $inst]
    }
    # The chain leaves through an AND with scan_mode, so scan_out stays low in functional mode as the
    # RTL has it. The gate takes the place of the tie cell that held the port low.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    set tie [[lindex [$tied getITerms] 0] getInst]
    set location [$tie getLocation]
    odb::dbInst_destroy $tie
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $tied
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    puts [format "stitch: chain %d, %s, %d flops, from %s to %s" $index [dict get $domain [lindex $chain 0]] \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# SHARED TIES AT THE SRAMS
# With tie_group_size set, the SRAM inputs that the RTL ties (test and delay pins) share one tie cell per
# tie_group_size neighbouring pins of a macro, placed below the pin halo, in place of the cell per pin
# that the repair would give them. A pin counts as tied when buffers and inverters alone lead back to a
# tie cell.
# The new cells are kept from the repair by dont_touch, and buffers and inverters left without a load go.
proc tie_source {net} {
    # The constant behind a net through buffers and inverters, 0 or 1, or "" for none.
    upvar #0 tie_low tie_low tie_high tie_high
    set flip 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set name [[$driver getMaster] getName]
        if {$name eq [lindex $tie_low 0]} { return $flip }
        if {$name eq [lindex $tie_high 0]} { return [expr {1 - $flip}] }
        if {[string match sg13g2_inv_* $name]} {
            set flip [expr {1 - $flip}]
        } elseif {![string match sg13g2_buf_* $name]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
if {[info exists tie_group_size]} {
    set shared 0
    set moved 0
    set emptied {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set value [tie_source [$iterm getNet]]
            if {$value eq ""} continue
            lassign [$iterm getAvgXY] found x y
            dict lappend groups [lindex [expr {$value ? $tie_high : $tie_low} ] 0] [list $x $iterm]
        }
        set box [$macro getBBox]
        set halo [expr {round(($macro_pin_halo + 1.0) * $dbu)}]
        set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $halo - round($row_height * $dbu) : [$box yMax] + $halo}]
        dict for {master_name pins} $groups {
            set master [[ord::get_db] findMaster $master_name]
            set pins [lsort -integer -index 0 $pins]
            for {set first 0} {$first < [llength $pins]} {incr first $tie_group_size} {
                set chunk [lrange $pins $first [expr {$first + $tie_group_size - 1}]]
                set name "tie_shared_${shared}"
                set tie [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block "${name}_net"]
                [$tie getFirstOutput] connect $net
                set x 0
                foreach pin $chunk {
                    lassign $pin at iterm
                    lappend emptied [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $net
                    incr x $at
                    incr moved
                }
                $tie setLocation [expr {$x / [llength $chunk]}] $y
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                incr shared
            }
        }
    }
    # Buffers and inverters that now drive nothing go, back towards the tie.
    set removed 0
    while {[llength $emptied]} {
        set net [lindex $emptied 0]
        set emptied [lrange $emptied 1 end]
        if {[lsearch -exact [$block getNets] $net] < 0} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [$net getBTermCount] || $driver eq ""} continue
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend emptied $input }
    }
    puts "stitch: $moved tied SRAM pins on $shared shared tie cells of up to $tie_group_size pins,\
        $removed buffers and inverters left without a load removed"
}

# SCAN ENABLE AND LEGAL PLACEMENT
# scan_en is under case analysis in both modes, so its tree is built only when asked for by -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_placement -verbose

# SAVE
write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
