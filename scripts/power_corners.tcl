source flow/settings.tcl
set corner $::env(POWER_CORNER)
set spef $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set log_dir $::env(POWER_LOGS)
set misses 0

proc miss {text} {
    upvar #0 misses misses
    puts "MISS $text"
    incr misses
}

# INPUTS
# A missing file ends the run here, before any figure is written.
foreach {role path} [list layout $::env(POWER_DEF) parasitics $spef activity $activity_file] {
    if {![file readable $path]} {
        puts "MISS $role $path is not readable"
        exit 1
    }
}
if {![info exists liberty($corner)]} {
    puts "MISS corner $corner has no Liberty set"
    exit 1
}

# LAYOUT AT ONE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $liberty($corner) { read_liberty $lib }
puts "corner $corner"
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $spef

# MACRO POWER DATA
# A macro view without internal power tables or leakage makes the macro group an estimate.
foreach lib [lrange $liberty($corner) 1 end] {
    set text [read [set file [open $lib]]]
    close $file
    set tables [regexp -all {rise_power\s*\("[^"]*"\)\s*\{\s*values\s*\(\s*"?[0-9.]*[1-9]} $text]
    set leakage [regexp -inline -line {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text]
    set leakage [expr {$leakage eq "" ? 0.0 : [lindex $leakage 1]}]
    puts [format "macro %s %d nonzero power tables, leakage %s nW" [file rootname [file tail $lib]] $tables $leakage]
    if {$tables == 0 || $leakage <= 0.0} { puts "estimate [file tail $lib] has no power data" }
}

# PARASITICS
# Only drivers with no load may go without parasitics (spare cells and unused SRAM outputs).
set unannotated_file $log_dir/unannotated_$corner.txt
report_parasitic_annotation -report_unannotated > $unannotated_file
set file [open $unannotated_file]
set drivers 0
set loaded {}
while {[gets $file line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr drivers
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter direction==input]] > 0} {
        lappend loaded $name
    }
}
close $file
puts "parasitics $drivers drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    miss "parasitics miss [llength $loaded] loaded drivers, first [lindex $loaded 0]"
}

# ACTIVITY
# The workload's activity file lists every pin and port by name, with its transitions per second and
# its duty. It is read as data, and each value is set here in transitions per ns.
set file [open $activity_file]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
        set activity([subst -nocommands -novariables $key]) [list $density $duty]
    }
}
close $file
if {[array size activity] == 0} {
    puts "MISS activity $activity_file holds no activity"
    exit 1
}

set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        lappend missing [get_full_name $pin]
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
puts "activity $annotated pins set from [file tail $activity_file], [llength $missing] without an entry"
if {[llength $missing] > 0} {
    miss "activity has no entry for [llength $missing] pins, first [lindex $missing 0]"
}

# POWER BY GROUP
set power_file $log_dir/report_power_$corner.txt
report_power -digits 4 > $power_file
set file [open $power_file]
set text [read $file]
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s" $text -> internal switching leakage total]
            && [string is double -strict $total]} {
        puts [format "power %s %.4f mW" [string tolower $group] [expr {$total * 1e3}]]
    } else {
        miss "power group $group not found in $power_file"
    }
}

if {$misses > 0} {
    puts "power_corners: $misses misses at $corner"
    exit 1
}
puts "power_corners: $corner done"
