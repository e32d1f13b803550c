source flow/settings.tcl
set build $::env(FLOW_BUILD)

set database $build/placed.odb
source flow/scenes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, and an output register's Q also
# feeds its own load mux.
buffer_ports -inputs -outputs

# CHANNEL
# The trunk runs along the middle of the channel between the two rows of macros.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } else {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
}
set trunk_y [expr {($channel_bottom + $channel_top) / 2}]

# SRAM OUTPUT BUFFERS
# An SRAM output may drive 64 fF, and the estimates before routing read a long wire lighter than the
# extraction does. Every output with a load farther than sram_output_reach gets a buffer at its pin,
# just outside the pin halo.
set buffered 0
foreach inst $macros {
    set box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - round(($macro_pin_halo + 1.0) * $dbu)
        : [$box yMax] + round(($macro_pin_halo + 1.0) * $dbu)}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set reach 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [$load getAvgXY] found x load_y
            set reach [expr {max($reach, abs($x - $pin_x) + abs($load_y - $pin_y))}]
        }
        if {$reach <= $sram_output_reach * $dbu} continue
        insert_buffer -buffer_cell $sram_output_cell -net [$net getName] \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_out -net_name sram_out
        incr buffered
    }
}
puts "cts: $buffered SRAM outputs buffered at their pins"
detailed_placement

proc add_buffer {name master input x y} {
    upvar #0 block block db db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
}

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# The trunk net of a level whose buffer stands nearest to x and can take one more load, if any.
proc nearest_net {level x} {
    upvar #0 trunk trunk clock_leaf_size limit
    set best {}
    foreach {net at} [dict get $trunk $level] {
        if {[$net getITermCount] > $limit} continue
        if {$best eq "" || abs($at - $x) < abs([lindex $best 1] - $x)} { set best [list $net $at] }
    }
    lindex $best 0
}

# Mean late latency over the register clock pins on a net and below it.
proc mean_latency {net} {
    set times {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst getFirstOutput]
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            } elseif {$output ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                lappend nets [$output getNet]
            }
        }
    }
    expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}
}

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs with the registers, so their pins leave the clock net now and
# join an earlier branch once the tree stands.
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set sram_pins {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend sram_pins $iterm }
}
foreach iterm $sram_pins { $iterm disconnect }

# TRUNK
# From the west pin the trunk runs to the middle of the channel and then halves its way east and west
# until there are clock_taps taps, with a repeater wherever a wire would be longer than the span.
# trunk holds, level by level from the pin, each level's nets and the x of their buffers.
set x [expr {[$core xMin] + round($clock_cell_inset * $dbu)}]
set source [add_buffer clk_trunk_0 $clock_trunk_cell $clk_net $x $trunk_y]
dict set trunk 0 [list $source $x]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set span [expr {round($clock_trunk_span * $dbu)}]
set steps [expr {int(ceil(double($middle - $x) / $span))}]
for {set step 1} {$step <= $steps} {incr step} {
    set at [expr {$x + ($middle - $x) * $step / $steps}]
    set source [add_buffer clk_trunk_$step $clock_trunk_cell $source $at $trunk_y]
    dict set trunk $step [list $source $at]
}

set level $steps
set reach [expr {[$core dx] / 4}]
set split 0
while {[llength [dict get $trunk $level]] / 2 < $clock_taps} {
    set hops [expr {int(ceil(double($reach) / $span))}]
    set last [expr {[llength [dict get $trunk $level]] == $clock_taps}]
    set branches {}
    foreach {input at} [dict get $trunk $level] {
        foreach side {-1 1} { lappend branches [list $input $at $side] }
    }
    incr split
    for {set hop 1} {$hop <= $hops} {incr hop} {
        incr level
        set points {}
        set next {}
        set index 0
        foreach branch $branches {
            lassign $branch input at side
            set place [expr {$at + $side * $reach * $hop / $hops}]
            set name [expr {$last && $hop == $hops ? "clk_tap_$index" : "clk_split_${split}_${hop}_$index"}]
            set net [add_buffer $name $clock_trunk_cell $input $place $trunk_y]
            lappend points $net $place
            lappend next [list $net $at $side]
            incr index
        }
        set branches $next
        dict set trunk $level $points
    }
    set reach [expr {$reach / 2}]
}
set tap_level $level
set branch_level [expr {$level - 1}]

# TAPS
# Each tap serves one slice of the channel's length and takes the registers in it. Clock gates hang one
# level higher, on the branch that feeds the taps, since a gate and its own tree are about a tap deeper.
set taps [dict get $trunk $tap_level]
set slice [expr {double([$core dx]) / ([llength $taps] / 2)}]
set gates {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    set x [centre_x $inst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set net [nearest_net $branch_level $x]
    } else {
        set net [lindex $taps [expr {2 * min([llength $taps] / 2 - 1, max(0, int(($x - [$core xMin]) / $slice)))}]]
    }
    $iterm disconnect
    $iterm connect $net
}
puts "cts: [expr {$steps + 1}] trunk buffers, $split splits in [expr {$tap_level - $steps}] levels,\
    [expr {[llength $taps] / 2}] taps, [llength $gates] clock gates, trunk at y [expr {$trunk_y / double($dbu)}] um"

# TREES
# Below each tap and each clock gate the tree builder makes clusters of at most eight sinks, since the
# kit's fanout limit binds clocks too. pclk gets a plain tree from its pin.
set tree_nets {}
foreach {net at} $taps { lappend tree_nets [$net getName] }
foreach gate $gates { lappend tree_nets [[[$gate findITerm GCLK] getNet] getName] }
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set_max_fanout $clock_leaf_size [current_design]
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_leaf_size \
    -max_skew $clock_max_skew
report_cts

# SRAM BRANCH
# Neighbouring SRAMs of one kind in a row share a buffer between their clock pins, below the pin halo.
# It hangs on the branch level for now and is moved to its own level below, once the trees are evened out.
set rows {}
foreach inst $macros { dict lappend rows [$inst getOrient] [list [centre_x $inst] $inst] }
set groups {}
dict for {orient members} $rows {
    set group {}
    foreach member [lsort -integer -index 0 $members] {
        lassign $member x inst
        lassign [lindex $group 0] first_x first
        if {[llength $group] == 1 && [$first getMaster] eq [$inst getMaster]
            && $x - $first_x <= $clock_sram_pair_span * $dbu} {
            lappend groups [lappend group $member]
            set group {}
            continue
        }
        if {[llength $group]} { lappend groups $group }
        set group [list $member]
    }
    if {[llength $group]} { lappend groups $group }
}

set sram_buffers {}
foreach group $groups {
    set insts [lmap member $group { lindex $member 1 }]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / [llength $group])}]
    set box [[lindex $insts 0] getBBox]
    set y [expr {[[lindex $insts 0] getOrient] eq "R0" ? [$box yMin] - round($clock_sram_offset * $dbu)
        : [$box yMax] + round($clock_sram_offset * $dbu)}]
    set labels [lmap inst $insts { regexp -inline {(?:bank|hits)\d+} [$inst getName] }]
    set name clk_sram_[join $labels _]
    set output [add_buffer $name $clock_sram_cell [nearest_net $branch_level $x] $x $y]
    foreach iterm $sram_pins {
        if {[$iterm getInst] in $insts} { $iterm connect $output }
    }
    lappend sram_buffers [list [[driver $output] findITerm A] $insts $x]
}

# ROOTS ON THE TRUNK
# The builder does not balance the trees of the taps and gates against each other. Each tree root, a tap
# buffer or a gate, moves up or down the trunk a level at a time while that brings its registers nearer
# the taps' mean latency. The SRAM buffers then take the level that clocks them closest to clock_sram_lead
# ahead of that mean. Both steps run twice, since every move changes the load on the trunk; a stepping
# may ask for more passes (clock_balance_passes).
proc move {input level x} {
    $input disconnect
    set net [nearest_net $level $x]
    if {$net eq ""} { return 0 }
    $input connect $net
    estimate_parasitics -placement
    return 1
}

set roots {}
foreach {net at} $taps {
    lappend roots [list [[driver $net] findITerm A] $net $at]
}
foreach gate $gates {
    lappend roots [list [$gate findITerm CLK] [[$gate findITerm GCLK] getNet] [centre_x $gate]]
}
set level_of {}
foreach root $roots { dict set level_of [lindex $root 0] $branch_level }
estimate_parasitics -placement

set passes [expr {[info exists clock_balance_passes] ? $clock_balance_passes : 2}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set register_latency 0.0
    foreach {net at} $taps {
        set register_latency [expr {$register_latency + [mean_latency $net]}]
    }
    set register_latency [expr {$register_latency / ([llength $taps] / 2)}]

    foreach root $roots {
        lassign $root input output x
        set level [dict get $level_of $input]
        set late [expr {[mean_latency $output] - $register_latency}]
        foreach step {-1 1} {
            while {$level + $step >= 0 && $level + $step <= $branch_level} {
                if {![move $input [expr {$level + $step}] $x]} {
                    move $input $level $x
                    break
                }
                set trial [expr {[mean_latency $output] - $register_latency}]
                if {abs($trial) >= abs($late)} {
                    move $input $level $x
                    break
                }
                set late $trial
                incr level $step
            }
        }
        dict set level_of $input $level
        puts [format "cts: pass %d, %s on trunk level %d, its registers %+.3f ns from %.3f ns" $pass \
            [[$input getInst] getName] $level $late $register_latency]
    }

    foreach buffer $sram_buffers {
        lassign $buffer input insts x
        set pins [concat {*}[lmap inst $insts { get_pins [$inst getName]/*_CLK }]]
        set best {}
        for {set level $branch_level} {$level >= 0} {incr level -1} {
            if {![move $input $level $x]} continue
            set latency [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
            set error [expr {abs($register_latency - $latency - $clock_sram_lead)}]
            if {$best eq "" || $error < [lindex $best 1]} { set best [list $level $error $latency] }
        }
        lassign $best level error latency
        move $input $level $x
        puts [format "cts: pass %d, %s on trunk level %d, clocked %.3f ns ahead of the registers" $pass \
            [[$input getInst] getName] $level [expr {$register_latency - $latency}]]
    }
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement
report_clock_latency

# POST-TREE TIMING
# Port budgets count from the mean register latency, so the constraints are read again now that the tree
# stands. Hold gets a margin because the SRAM inputs need it.
set ::clock_tree_built 1
foreach mode {func shift} sdc [list $sdc_func $sdc_shift] { read_sdc -mode $mode $sdc }
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "cts: %s setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}

# SAVE
write_db $build/cts.odb
write_def $build/cts.def
