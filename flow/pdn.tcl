source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/scan.odb

# SUPPLIES
# The SRAM array supply runs on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

# SAVE
write_db $build/pdn.odb
write_def $build/pdn.def
