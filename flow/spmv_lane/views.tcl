# LIBRARIES AND DESIGN
# One corner a session. With several corners loaded, every timing view got the slow clock-to-output.
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)/spmv_lane

# CONSTRAINTS
# The view SDC has no driving cell on the inputs, which the model would count into every arc from the clock
# port. Scan enable stays free, so the model keeps the scan inputs' checks and its own for the shift mode.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef ${out}_$corner.spef
read_spef ${out}_$corner.spef

# TIMING MODEL
# The top supplies the clock's source latency, so the model carries the tree's own insertion delay alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name spmv_lane_$corner -cell_name spmv_lane ${out}_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
}
