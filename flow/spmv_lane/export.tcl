# DEF AND NETLIST
# DEF for sign-off's early run and for pictures, and a netlist without tap cells for the equivalence check.
read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_OUT).def
write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_OUT).v
