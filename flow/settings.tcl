# KIT
# The standard cells come from the flow platform's views, which sign-off reads too, and the SRAMs from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $sram_root/lef/$master.lef }]

# Cells first and macros last, because the first Liberty file sets the units.
set slow_corner slow_1p08V_125C
set liberty_slow [list $platform/lib/sg13g2_stdcell_$slow_corner.lib]
foreach master $macro_masters {
    lappend liberty_slow $sram_root/lib/${master}_$slow_corner.lib
}

set site CoreSite
set row_height 3.78
set site_width 0.48
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Scan flops, latches, delay and three-state cells come only from the flow's own steps.
set dont_use_cells {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# SYNTHESIS
set top clutha_htc
set sdc_func constraints/clutha_htc.func.sdc
set sdc_shift constraints/clutha_htc.shift.sdc
set b_stepping_registers {u_cdc.xdom_spare_q* u_refit.cut_q* u_refit.d_min_q*}   ;# unread until the B stepping

# FLOORPLAN
set utilization 0.52
set utilization_tolerance 0.005
set aspect_ratio 4.0
set core_margin_x 4.80   ;# least side margin
set core_margin_y 3.78
set macro_spacing 20.0
set macro_pin_halo 12.0
set macro_side_halo 2.5           ;# the cells draw NWell 0.24 um past their outline and the SRAMs to their edge; NW.b1 wants 1.8 um of PWell between
set row_min_width 30.0
set north_row {bank0 bank1 hits0 opening hits1 bank2 bank3}
set south_row {bank4 bank5 opening bank6 bank7}

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_window 160.0
set route_layers Metal2-Metal5
set chip_layer TopMetal2

# SCAN
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_strip_height 20.0

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
# A row piece cut short by a macro feeds only from its own straps, so the pitch bounds its rail length.
set strap_pitch 50.4
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 1.8
set macro_strap_pitch 25.2
set macro_strap_offset 6.3

# SPARES
set spare_share 0.025
set spare_group {
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_inv_2
    sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_focus_group {
    sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_nor4_1 sg13g2_nor4_1
    sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_a21oi_1 sg13g2_inv_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
# Extra groups sit beside the registers that the B stepping changes: label, register pattern, clock.
set spare_focus {
    d_min *d_min* clk
    regs  u_regs*  pclk
}

# PLACEMENT
set rc_settings $platform/setRC.tcl
set place_density 0.60
set place_seed 1

# CORNERS
# Sign-off's three corners, each with the SRAM view nearest to it (the fast SRAM view is for -55 C) and
# the spread on the nominal extraction of capacitance that sign-off applies there.
set corners {
    slow_1p08V_125C slow_1p08V_125C 1.12
    typ_1p20V_25C   typ_1p20V_25C   1.00
    fast_1p32V_m40C fast_1p32V_m55C 0.88
}
foreach {corner sram_corner scale} $corners {
    set liberty($corner) [list $platform/lib/sg13g2_stdcell_$corner.lib]
    foreach master $macro_masters {
        lappend liberty($corner) $sram_root/lib/${master}_$sram_corner.lib
    }
    set capacitance_scale($corner) $scale
}
set fast_corner fast_1p32V_m40C
set liberty_fast $liberty($fast_corner)
set rcx_rules $platform/IHP_rcx_patterns.rules

# CLOCK TREE
set clock_taps 8
set clock_trunk_cell sg13g2_buf_16
set clock_sram_cell sg13g2_buf_8
set clock_trunk_span 350.0       ;# longest trunk wire without a repeater, um
set clock_cell_inset 10.0        ;# first trunk buffer from the west core edge, um
set clock_sram_offset 16.0       ;# SRAM clock buffer below the pin halo, um
set clock_sram_pair_span 450.0   ;# neighbouring SRAMs closer than this share a clock buffer, um
set clock_sram_lead 0.5
set sram_output_reach 60.0       ;# an SRAM output with a load farther than this gets a buffer at its pin, um
set sram_output_cell sg13g2_buf_4
set clock_leaf_size 8
set clock_max_skew 0.15
set setup_margin 0.05
set hold_margin 0.1

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_cap_margin 20
set route_slew_margin 20
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_threads 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS
set layer_map $platform/sg13g2.map
set cell_gds $platform/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { string cat $sram_root/gds/$master.gds }]

# FINAL CHECKS
set clock_skew_target 0.25
set clock_insertion_target 2.5
set final_utilization_limit 0.70   ;# highest final utilization, cells over the core less the macros
set spare_share_range {0.02 0.03}
# Slack kept at u_refit.accumulate_q for the distance cut, ns: B's measured use on A (7.305 - 2.565 ns)
# with 0.25 ns to spare, rounded up (design review, D5).
set accumulate_margin 5.0
set source_inset 5.0               ;# supply feed point inside the end of a strap, um

# STEPPING
# A stepping that is laid out anew (C) reads its own settings after these and overrides what it changes;
# a floorplan trial names a further file after the stepping's.
if {[info exists ::env(FLOW_STEPPING_SETTINGS)]} {
    foreach settings_file $::env(FLOW_STEPPING_SETTINGS) { source $settings_file }
}
