source flow/settings.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FEED POINTS
# The chip is taken to join each TopMetal1 strap where its own TopMetal2 supply rails cross the block's
# north and south edges, so every strap is fed at both ends, source_inset inside them.
puts "\[power\]"
puts "workload = \"+test=workload\""
foreach net {VDD VSS} {
    set straps {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $strap_layer} { lappend straps [list [$box xMin] $box] }
        }
    }
    set points {}
    foreach strap [lsort -integer -index 0 $straps] {
        set box [lindex $strap 1]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach y [list [expr {[$box yMin] / double($dbu) + $source_inset}] \
                [expr {[$box yMax] / double($dbu) - $source_inset}]] {
            lappend points [format {["%s", %.3f, %.3f]} $strap_layer $x $y]
        }
    }
    puts "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
