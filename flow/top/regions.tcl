# Placement regions

source [file join [file dirname [info script]] geometry.tcl]

proc keep_in_region {name low_x low_y high_x high_y pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $low_x] [ord::microns_to_dbu $low_y] \
    [ord::microns_to_dbu $high_x] [ord::microns_to_dbu $high_y]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "regions: %s keeps %d registers within %.1f..%.1f x %.1f..%.1f um" \
    $name $members $low_x $high_x $low_y $high_y]
}

# Keep the ready and credit registers at the tuple pins. They are computed
# from the beat at the port, which arrives with 300 ps of the cycle spent,
# while the credit return from the collector is a full-cycle register path.
keep_in_region ingress_ready $core_inset $spine_bottom [expr {$lane_west_x + 40.0}] [expr {$spine_bottom + 30.0}] \
  {^u_ingress\.(tready_q|credits_q|stopped_q|release_q|tuple_beat|command_valid|slot_valid|malformed_q)}

# Keep the output stage at the result pins. Its registers drive m_axis, and
# its clock gates and queue count take m_axis_tready, each with 330 ps spent
# outside, while the lane match registers and the queue reach it in a full cycle.
keep_in_region result_output [expr {$die_width - $lane_margin - 40.0}] $spine_bottom [expr {$die_width - $core_inset}] $spine_top \
  {^u_collector\.(m_axis_t|g_output_data|g_output_gate|output_keep|fifo_count|write_select|read_select)}

# Keep the credit return in the middle of the spine. It is loaded from
# m_axis_tready at the east edge and read by the ready logic at the west
# edge, and only the middle leaves time for both.
keep_in_region credit_return [expr {$die_width / 2 - 20.0}] $spine_bottom [expr {$die_width / 2 + 20.0}] [expr {$spine_bottom + 30.0}] \
  {^u_collector\.credit_return}
