# Top pin plan

source [file join [file dirname [info script]] geometry.tcl]

proc bus_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc chain_ports {first last} {
  return [concat [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
}

# Keep pins 2 um clear of the lane corners
set spine_low [expr {$spine_bottom + 2.0}]
set spine_high [expr {$spine_top - 2.0}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set west_lane_low [expr {$lane_west_x + 2.0}]
set west_lane_high [expr {$lane_west_x + $lane_width - 2.0}]
set east_lane_low [expr {$lane_east_x + 2.0}]
set east_lane_high [expr {$lane_east_x + $lane_width - 2.0}]

# Tuples on the west edge, results on the east edge. Slots 0 and 1
# belong to the north lanes and slots 2 and 3 to the south lanes, so each
# slot enters or leaves on the half of the spine that faces its lanes.
set north_tuples [concat [bus_bits s_axis_tdata 8 255] [bus_bits s_axis_tkeep 0 31]]
set south_tuples [concat [bus_bits s_axis_tdata 256 511] [bus_bits s_axis_tkeep 32 63] \
  [bus_bits s_axis_tdata 0 7] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready rst_n]
set north_results [concat [bus_bits m_axis_tdata 0 127] [bus_bits m_axis_tkeep 0 15]]
set south_results [concat [bus_bits m_axis_tdata 128 255] [bus_bits m_axis_tkeep 16 31]]
set_io_pin_constraint -pin_names $north_tuples -region left:$spine_middle-$spine_high
set_io_pin_constraint -pin_names $south_tuples -region left:$spine_low-$spine_middle
set_io_pin_constraint -pin_names $north_results -region right:$spine_middle-$spine_high
set_io_pin_constraint -pin_names $south_results -region right:$spine_low-$spine_middle

# Put the result stream controls on the east edge just below the staging
# macro that stands against it. m_axis_tready enables the output clock gates
# and the queue count, which sit beside that macro's lower corner; at the
# middle of the edge (run top-25) the port stood behind the macro, 45 um of
# wire from its first buffer, and the clock gate enables missed by 14 ps.
set east_macro_low $spine_top
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_lane* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box xMax]] > $die_width - 10.0} {
    set east_macro_low [expr {min($east_macro_low, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set control_high [expr {$east_macro_low - 2.0}]
set result_controls {m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}
set_io_pin_constraint -pin_names $result_controls -region right:[expr {$control_high - 8.0}]-$control_high
puts [format "pins: result controls at %.1f..%.1f on the east edge" [expr {$control_high - 8.0}] $control_high]

# Keep the ready logic together, because s_axis_tready is computed from
# the beat at the port (valid, user and opcode bits). rst_n joins the group,
# because the port budgets leave only 122 ps for its AND gate in front of
# s_axis_tready, and the pin-cleared ingress registers stand beside it.
set ready_pins [concat rst_n s_axis_tvalid s_axis_tuser s_axis_tready [bus_bits s_axis_tdata 0 7]]
set_io_pin_constraint -group -order -pin_names $ready_pins

# Scan ports of the west lanes cross lane 2 on M7, those of the east lanes
# cross lane 3. The top chains are strips of equal flop count from west to
# east, so their ports may stand anywhere along the south edge.
set west_test [concat [chain_ports 12 27] [chain_ports 44 59] test_mode]
set east_test [concat [chain_ports 28 43] [chain_ports 60 75] scan_en]
set_io_pin_constraint -pin_names $west_test -region bottom:$west_lane_low-$west_lane_high
set_io_pin_constraint -pin_names $east_test -region bottom:$east_lane_low-$east_lane_high
set_io_pin_constraint -pin_names [chain_ports 0 11] -region bottom:$west_lane_low-$east_lane_high

# Clock at the channel between lanes 2 and 3, running north to the spine
set clock_x [expr {[snap_near [expr {$channel_center - 0.016}] 0.064] + 0.016}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0.4] -pin_size {0.032 0.8} -force_to_die_boundary
puts [format "clk pin at %.3f on the south edge" $clock_x]
