source $::env(LANE_PLAN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails follow the rows. M5 and M6 straps cross the whole lane, over the memories too, and the M6
# straps are the lane's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins $plan_power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $plan_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $plan_rail_width -followpins
lassign $plan_strap(M5) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $plan_strap(M6) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories bring each supply on M4 bars across their full width, which the M5 straps above them take.
set memories [lsort -unique [lmap slot $plan_macros { lindex $slot 0 }]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
