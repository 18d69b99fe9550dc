# Top power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine
# The rails climb to M7 through M5 straps and wide M6 straps at the M7
# pitch. A direct stack from M2 to M7 at every strap would take about a
# quarter of the M6 tracks that the east-west wires need. With the M6 straps
# at twice the pitch (up to run top-25), the staging memories, whose supply
# pins lie on M4, reached M7 through few of them: the drop stand-in read
# 23.8 mV (3.40%) at them, and 13.7 mV (1.96%) at the M7 pitch, which takes
# about 5% of the M6 tracks.
set strap_pitch 10.8
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.216 -pitch [expr {$strap_pitch / 2}] -offset 1.35 \
  -spacing [expr {$strap_pitch / 4 - 0.216}]
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -pitch $strap_pitch -offset 5.4 \
  -spacing [expr {$strap_pitch / 2 - 0.288}]

# Straps and mesh over the whole die
# M7 straps also run over the lanes, where they pick up the lane M6 pins.
# Once the top is routed, mesh.tcl puts an M8 and an M9 strap between each
# two of these, where they move no cell or wire.
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -pitch $strap_pitch -offset 2.7 \
  -spacing [expr {$strap_pitch / 2 - 0.544}]
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -pitch $strap_pitch -offset 2.7 \
  -spacing [expr {$strap_pitch / 2 - 1.6}]
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -pitch $strap_pitch -offset 2.7 \
  -spacing [expr {$strap_pitch / 2 - 1.6}]

# Space the V6 and V8 cuts as the rule deck wants, wider than pdngen's default
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Join the lane M6 pins to the M7 straps
define_pdn_grid -name lane_grid -macro -cells {spf_lane} -halo 0 -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch 0.078

# Join the staging macro M4 pins to the M5 straps that cross them
define_pdn_grid -name staging_grid -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256} \
  -halo 0.5 -voltage_domains CORE
add_pdn_connect -grid staging_grid -layers {M4 M5}
