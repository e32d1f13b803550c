# FLOORPLAN TRIAL FIGURES
# For a placed layout (placed.odb of the build): the placed cell count and cell area, slow-corner WNS at
# placement and after a global route, both with the SRAM clock pins clock_sram_lead ahead of the registers
# as the tree will put them, the global router's use and overflow by layer, and its route guides for
# the congestion map (scripts/congestion_map.py). Nothing is repaired and nothing is saved but reports.
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set out $::env(TRIAL_DIR)
file mkdir $out

foreach lib $liberty_slow { read_liberty $lib }
read_db $build/placed.odb
read_sdc $sdc_func
source $rc_settings
set_routing_layers -signal $route_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELLS
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "trial: die %.2f x %.2f um, %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts [format "trial: %d placed cells, %.0f um2" $cells $cell_area]

# CHANNEL
# Between the north row's lowest macro edge and the south row's highest, over the whole core width.
set channel_bottom [$core yMin]
set channel_top [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } else {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
}
puts [format "trial: channel %.2f to %.2f um, %.1f um high" [expr {$channel_bottom / double($dbu)}] \
    [expr {$channel_top / double($dbu)}] [expr {($channel_top - $channel_bottom) / double($dbu)}]]

# SRAM CLOCK LEAD
# The tree clocks the SRAMs clock_sram_lead before the registers; with ideal clocks that is a negative
# latency on their clock pins.
set sram_clocks [get_pins -hierarchical */*_CLK -filter "direction == input"]
set sram_clocks [lsearch -all -inline -regexp [lmap pin $sram_clocks { get_full_name $pin }] {u_(bank|hits)\d}]
if {![llength $sram_clocks]} { error "no SRAM clock pin found" }
set_clock_latency -[expr {$clock_sram_lead}] [get_pins $sram_clocks]
puts "trial: [llength $sram_clocks] SRAM clock pins set $clock_sram_lead ns ahead"

proc slacks {stage} {
    puts [format "trial: %s wns %.3f ns, tns %.3f ns" $stage [worst_slack -max] [total_negative_slack -max]]
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
}
estimate_parasitics -placement
slacks placement
report_checks -path_delay max -digits 3

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
slacks "global route"
report_checks -path_delay max -digits 3
