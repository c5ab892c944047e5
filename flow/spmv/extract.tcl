# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same SPEF.
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# NETLIST FOR FLAT TIMING
# Taps and fillers have no timing view.
if {[info exists ::env(EXTRACT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EXTRACT_NETLIST)
}
