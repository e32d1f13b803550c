source flow/settings.tcl
set build $::env(FLOW_BUILD)

# DATABASE
foreach lib $liberty_slow { read_liberty $lib }
read_db $build/droute.odb

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b next to routed Metal1.
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
