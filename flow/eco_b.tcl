source flow/settings.tcl
source eco/b_stepping_gates.tcl
# A lower limit from the environment shows that the count is judged.
if {[info exists ::env(ECO_SPARE_LIMIT)]} { set b_stepping_limit $::env(ECO_SPARE_LIMIT) }
set build $::env(FLOW_BUILD)
set eco_build $::env(ECO_BUILD)

# STEPPINGS
# The script lays the B change on a base stepping's routed database: B on A, D on C. The base comes
# from FLOW_BUILD, and ECO_NAME names the files written (b_final or d_final). With ECO_ROUTE at 0 the
# change is wired on the base's placed database, without routing, for the early sign-off run.
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "b"}]
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]

# DATABASE
set ::clock_tree_built $eco_route
set database [expr {$eco_route ? "$build/final.odb" : "$build/placed.odb"}]
source flow/scenes.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NAMES
# A register of the netlist carries its RTL name, with escaped brackets, and a cell suffix after '$'.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^([^$]+)\$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}

proc find_inst {name} {
    upvar #0 block block registers registers
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { return $inst }
    if {[dict exists $registers $name]} { return [dict get $registers $name] }
    error "eco: no instance $name"
}

proc find_iterm {reference} {
    lassign [split $reference /] name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $reference" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The port at the root of a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return "" }
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# A spare is free while every data input is held by a tie cell, directly or through buffers.
proc tied {net} {
    while {$net ne "NULL"} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} { return 0 }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} { return 1 }
        if {![string match sg13g2_buf_* [$master getName]]} { return 0 }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
    return 0
}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} continue
        if {[$iterm getNet] eq "NULL" || ![tied [$iterm getNet]]} { return 0 }
    }
    return 1
}

# SPARES
# kind, masters, output pin
set kinds {
    nand2 {sg13g2_nand2_1} Y
    nor2  {sg13g2_nor2_1} Y
    nand4 {sg13g2_nand4_1} Y
    nor4  {sg13g2_nor4_1} Y
    a21oi {sg13g2_a21oi_1} Y
    o21ai {sg13g2_o21ai_1} Y
    xor2  {sg13g2_xor2_1} X
    xnor2 {sg13g2_xnor2_1} Y
    mux2  {sg13g2_mux2_1} X
    inv   {sg13g2_inv_2 sg13g2_inv_4} Y
    buf   {sg13g2_buf_2 sg13g2_buf_4} X
    flop  {sg13g2_sdfrbpq_1} Q
}
set pool {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![free_spare $inst]} continue
    foreach {kind masters output} $kinds {
        if {[[$inst getMaster] getName] in $masters} { dict lappend pool $kind $inst }
    }
}

# CHOICE
# Gates of a change take the nearest free spare of their kind to the change's register, in list order.
set anchors {}
foreach {change register clock} $b_stepping_changes {
    dict set anchors $change [list [centre [find_inst $register]] $clock]
}

set chosen {}
set counts {}
foreach {change signal kind pins} $b_stepping_gates {
    lassign [dict get $anchors $change] anchor clock
    lassign $anchor x y
    set best {}
    foreach inst [dict get $pool $kind] {
        if {$kind eq "flop" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    if {$best eq ""} { error "eco: no free $kind spare left for $signal" }
    set inst [lindex $best 0]
    dict set pool $kind [lsearch -all -inline -not -exact [dict get $pool $kind] $inst]
    dict set chosen $signal $inst
    dict incr counts $change
    set clocking [expr {$kind eq "flop" ? ", clocked by [[[$inst findITerm CLK] getNet] getName]" : ""}]
    puts [format "eco: %-5s %-34s %-6s %-22s %s %7.1f um from %s%s" $change $signal $kind [$inst getName] \
        [[$inst getMaster] getName] [expr {[lindex $best 1] / double($dbu)}] \
        [lindex $b_stepping_changes [expr {[lsearch -exact $b_stepping_changes $change] + 1}]] $clocking]
}
dict for {change count} $counts {
    puts "eco: change $change uses $count spare cells"
    if {$count > $b_stepping_limit} { error "eco: change $change needs $count spare cells, more than $b_stepping_limit" }
}

# SIGNALS
# Every net named by an existing pin is looked up before any pin moves. A pin pattern stands for any
# net on such pins, and the nearest of them that can take another load is used.
set library [open [lindex $liberty_slow 0]]
regexp {default_max_fanout\s*:\s*([0-9]+)} [read $library] -> max_fanout
close $library
set nets {}
foreach {change signal kind pins} $b_stepping_gates {
    foreach {pin source} $pins {
        if {[string match @* $source]} {
            dict set nets $source [[[find_inst [string range $source 1 end]] findITerm Q] getNet]
        } elseif {[string first * $source] >= 0} {
            lassign [split $source /] pattern pin_name
            lassign [centre [dict get $chosen $signal]] x y
            set best {}
            dict for {name inst} $registers {
                if {![string match $pattern $name]} continue
                set net [[$inst findITerm $pin_name] getNet]
                if {[$net getITermCount] > $max_fanout - 1} continue
                lassign [centre $inst] net_x net_y
                set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
            }
            if {$best eq ""} { error "eco: no net on $source can take another load" }
            dict set nets $signal,$pin [lindex $best 0]
            puts "eco: $signal $pin takes [[lindex $best 0] getName] for $source"
        } elseif {[string first / $source] > 0} {
            dict set nets $source [[find_iterm $source] getNet]
        }
    }
}

set touched {}
proc touch {net} {
    upvar #0 touched touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# The global router follows every net that changes from here on.
if {$eco_route} { global_route -start_incremental }

# Spares are held from the repair steps; they are freed while they are wired and held again after.
foreach inst [dict values $chosen] { $inst setDoNotTouch 0 }

# OUTPUTS
# A flop keeps its output net, which already feeds the next flop of its scan chain.
foreach {change signal kind pins} $b_stepping_gates {
    set inst [dict get $chosen $signal]
    set output [$inst findITerm [lindex $kinds [expr {[lsearch -exact $kinds $kind] + 2}]]]
    if {$kind eq "flop"} {
        set net [$output getNet]
    } else {
        set name eco_b_[string map {> {} . _ / _ \[ _ \] {}} $signal]
        set net [odb::dbNet_create $block $name]
        $output connect $net
    }
    if {[string match >* $signal]} {
        set target [find_iterm [string range $signal 1 end]]
        touch [$target getNet]
        $target disconnect
        $target connect $net
    } else {
        dict set nets $signal $net
    }
    touch $net
}

# INPUTS
foreach {change signal kind pins} $b_stepping_gates {
    set inst [dict get $chosen $signal]
    foreach {pin source} $pins {
        if {$source eq "0"} continue
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [dict get $nets [expr {[dict exists $nets $signal,$pin] ? "$signal,$pin" : $source}]]
        $iterm connect $net
        touch $net
    }
}

foreach inst [dict values $chosen] { $inst setDoNotTouch 1 }

# UNROUTED
# On the placed database the change is written as it stands, for the early sign-off run.
if {!$eco_route} {
    write_db $eco_build/${eco_name}_placed.odb
    write_def $eco_build/${eco_name}_placed.def
    write_verilog -remove_cells $fill_cells $eco_build/${eco_name}_placed.v
    exit 0
}

# WIRE LENGTH
# The touched nets' wire in the base, to set against what the detailed router lays for them.
proc wire_length {nets} {
    set length 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { incr length [[$net getWire] getLength] }
    }
    return $length
}
set base_length [wire_length [dict values $touched]]

# ROUTING
# Only the touched nets lose their wires; the global route gives them guides and the detailed router
# routes them among the wires that stay. The incremental global route prints its congestion by layer.
global_route -end_incremental -verbose
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_build/logs/droute_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
if {[file size $eco_build/logs/droute_drc.rpt] > 0} { error "eco: the router left violations" }
puts "eco: router violations 0"
set listing [open $eco_build/logs/touched_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts [format "eco: wire of the touched nets %.1f um in the base, %.1f um after, %+.1f um" \
    [expr {$base_length / double($dbu)}] [expr {[wire_length [dict values $touched]] / double($dbu)}] \
    [expr {([wire_length [dict values $touched]] - $base_length) / double($dbu)}]]
check_antennas

# SAVE
write_db $eco_build/${eco_name}_final.odb
write_def $eco_build/${eco_name}_final.def
write_verilog -remove_cells $fill_cells $eco_build/${eco_name}_final.v
