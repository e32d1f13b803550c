source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/spares.odb
read_sdc $sdc_func
source $rc_settings
set_routing_layers -signal $route_layers

# SOFT BLOCKAGES
# A stepping may keep the global placer out of boxes where routes must pass (place_soft_blockages, um).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists place_soft_blockages]} {
    foreach box $place_soft_blockages {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
        puts "place: soft blockage $box um"
    }
}

# GLOBAL PLACEMENT
# A stepping may also have the placer swell cells where its global routes crowd (place_routability).
set place_options {}
if {[info exists place_routability] && $place_routability} { lappend place_options -routability_driven }
global_placement -timing_driven {*}$place_options -density $place_density -random_seed $place_seed

# SPARES BESIDE THEIR TARGETS
# Each focus group goes next to the registers it serves; the detailed placer settles it after stitching.
foreach {label pattern clock} $spare_focus {
    set targets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $pattern $name] && ![string match spare_* $name]
            && [string match *df* [[$inst getMaster] getName]]} {
            lappend targets $inst
        }
    }
    if {![llength $targets]} { error "no register matches $pattern for the spare group $label" }
    set x 0
    set y 0
    foreach inst $targets {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $targets]}]
    set y [expr {$y / [llength $targets]}]
    puts "place: spare group $label beside [llength $targets] registers at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    foreach inst [$block getInsts] {
        if {[string match spare_${label}_* [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }
}

# SAVE
write_db $build/place.odb
