# Lane power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M6 straps are the lane's supply pins, so the top joins them from M7 anywhere over the lane.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(LANE_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(LANE_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(LANE_M5_WIDTH) -spacing 0.072 -pitch $::env(LANE_M5_PITCH) -offset $::env(LANE_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(LANE_M6_WIDTH) -spacing 0.096 -pitch $::env(LANE_M6_PITCH) -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros
# The fakeram supply pins are M4 bars across the whole macro, and the M5 straps of the core grid pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
