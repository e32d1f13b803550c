source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/floorplan.odb
read_sdc $sdc_func

# SCAN FLOPS
# Each flop is rebuilt under its own name as its scan twin, with the same nets on the shared pins.
# Until the chains are stitched after placement, SCD reads the flop's own Q, so shift holds every bit.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    if {![dict exists $nets Q]} {
        [$twin findITerm Q] connect [odb::dbNet_create $block ${name}_scan_q]
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"

# SAVE
write_db $build/scan.odb
write_def $build/scan.def
