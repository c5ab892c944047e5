set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach file $::env(SYNTH_LIBERTY) {
  read_liberty $file
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach file $::env(SYNTH_CELL_LEFS) {
  read_lef -library $file
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# SETTINGS
# Registers keep the RTL's names and values, so that sign-off's RTL check and the equivalence check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer $::env(SYNTH_PORT_BUFFER)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# CONSTRAINTS
# The SDC sources its port budgets by a path from the project root, so the run starts there.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_self_check > $reports/self_check.txt

write_netlist $::env(SYNTH_NETLIST)
