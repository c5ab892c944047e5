# EXTRACTION
# The kit has one set of extraction rules, so every corner reads the same SPEF.
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
