# PORT SLACK BY BUS
# A routed lane's netlist and parasitics at one corner, with a functional SDC, and the worst setup and hold slack of
# each bus: inputs to the registers, registers to the outputs, and the feedthroughs from port to port.
foreach file $::env(PORTS_LIBERTY) {
  read_liberty $file
}
read_lef $::env(PORTS_TECH_LEF)
foreach file $::env(PORTS_CELL_LEFS) {
  read_lef $file
}
read_verilog $::env(PORTS_NETLIST)
link_design spmv_lane
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORTS_SPEF)

proc worst {kind paths} {
  if {![llength $paths]} {
    error "no $kind path"
  }
  format %.1f [expr {1e12 * [[lindex $paths 0] slack]}]
}

foreach {bus kind pattern} {
  gq_rsp in gq_rsp* bs_req in bs_req* rb_cmd in rb_cmd* bc_h in bc_h*
  gq_req out gq_req* bs_rsp out bs_rsp* rb_data out rb_data*
  bc_f through bc_f* ftu_h through ftu_h* xu_h through xu_h* ftd_f through ftd_f* xd_f through xd_f*
} {
  switch $kind {
    in {
      set ends [list -from [get_ports $pattern] -to [all_registers -data_pins]]
    }
    out {
      set ends [list -from [all_registers -clock_pins] -to [get_ports $pattern]]
    }
    through {
      set ends [list -from [all_inputs] -to [get_ports $pattern]]
    }
  }
  set setup [worst setup [find_timing_paths -path_delay max {*}$ends]]
  set hold [expr {$kind eq "through" ? "-" : [worst hold [find_timing_paths -path_delay min {*}$ends]]}]
  puts [format "PORTS %-8s %-8s setup %8s hold %8s" $bus $kind $setup $hold]
}
