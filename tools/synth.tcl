source flow/settings.tcl
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Without the technology LEF the library's wire load model is taken, which more than doubles wire delay.
read_lef -tech $tech_lef
foreach lib $liberty_slow { read_liberty $lib }
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low -per_port

# DESIGN
# Registers stay as written, so that sign-off can pair them with the RTL and the scan chains hold
# every bit; no register may hold its complement, or the equivalence check cannot pair it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach dir $::env(SYNTH_INCLUDES) { read_rtl -include $dir }
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $sdc_func

# The B stepping reads registers that nothing reads in A, so they are held here by name.
set_dont_touch [get_cells $b_stepping_registers]

# SYNTHESIS
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
