source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set mode $::env(PORT_MODE)
set table $::env(PORT_TABLE)

# ROUTED LAYOUT AT THE SLOW CORNER
foreach lib $liberty(slow_1p08V_125C) { read_liberty $lib }
read_db $build/final.odb
read_spef $views/${top}_slow_1p08V_125C.spef

# CONSTRAINTS
# The copy without set_driving_cell that the Liberty views were written from, so the ports switch with
# no slew and the input arrivals hold no driver delay.
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail [dict get [list func $sdc_func shift $sdc_shift] $mode]]
# The timing model leaves the clock uncertainty to the reader, so it is taken off here too.
set_clock_uncertainty -setup 0.0 [all_clocks]

# PORTS
set ports [dict get {
    func {
        hit_data[0] hit_data[16] hit_data[31] hit_valid hit_sof hit_eof hit_ready
        clu_ready clu_valid clu_last clu_data[0] clu_data[32] clu_data[63]
        apb_paddr[0] apb_paddr[7] apb_pwdata[0] apb_pwdata[15] apb_psel apb_prdata[0] apb_prdata[15] apb_pready
        scan_en
    }
    shift {
        scan_in[0] scan_in[7] scan_en scan_out[0] scan_out[7]
    }
} $mode]

# SETUP AND CLOCK TO OUTPUT
# An input's setup counts from the clock port: the delay from the data port to the register, plus the
# register's setup, less the capture clock's insertion. The input delay and the reference latency of the
# constraints are taken off with the arrival at the port. An output's time is its arrival after the
# launch edge at the clock port, insertion included. Both give {clock value} of the worst path.
proc worst_paths {port direction edge} {
    set worst {}
    if {$direction eq "input"} {
        set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    }
    foreach end $ends {
        if {$direction eq "input"} {
            set clock [get_property $end endpoint_clock]
            set start [lindex [get_property $end points] 0]
            set value [expr {[get_property $end arrival] - [get_property $start arrival] \
                - ([get_property $end required] - [get_property $clock period])}]
        } else {
            set clock [get_property $end startpoint_clock]
            set value [get_property $end arrival]
        }
        set name [get_name $clock]
        if {![dict exists $worst $name] || $value > [dict get $worst $name]} {
            dict set worst $name $value
        }
    }
    return $worst
}

set measured {}
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        dict set measured $name $edge [worst_paths $port $direction $edge]
    }
}

# The model's output arcs hold no derate, since the reader applies its own to them as to any cell. The
# setup checks keep the derated clock and data paths.
unset_timing_derate

set output [open $table w]
foreach name $ports {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        set worst [dict get $measured $name $edge]
        if {![dict size $worst]} {
            puts $output "none $mode $name $direction $edge"
            continue
        }
        set plain $worst
        if {$direction eq "output"} {
            set plain [worst_paths $port $direction $edge]
        }
        dict for {clock_name value} $worst {
            set clock_slew [get_property [get_ports [get_property [get_clocks $clock_name] sources]] slew_max_rise]
            set data_slew [get_property $port slew_max_$edge]
            puts $output [format "port %s %s %s %s %s %.5f %.5f %.5f %.5f" $mode $name $direction $edge $clock_name \
                $value [dict get $plain $clock_name] $clock_slew $data_slew]
        }
    }
}
close $output
