source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $::env(VIEWS)

# DATABASE
foreach lib $liberty(slow_1p08V_125C) { read_liberty $lib }
read_db $build/final.odb

# PARASITICS
# The kit's rules give one nominal model; the corners scale its capacitance in the Makefile.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${top}_nominal.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$top.lef
