# LIBRARIES AND DESIGN
# One corner a session. With several corners loaded, every timing view got the slow clock-to-output.
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)/spmv

# CONSTRAINTS
# The view SDC has no driving cell on the inputs, which the model would count into every arc from a clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef ${out}_$corner.spef
read_spef ${out}_$corner.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name spmv_$corner -cell_name spmv ${out}_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
}
