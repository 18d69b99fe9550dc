# Top after clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_pin_arrival {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc lane_offset {lane corner top_mean} {
  set insertion $::env(LANE_INSERTION_[string toupper $corner])
  set arrival [clock_pin_arrival $lane/clk $corner]
  return [expr {$arrival + $insertion - $top_mean}]
}

proc report_lanes {top_means} {
  dict for {corner top_mean} $top_means {
    puts [format "cts: %s corner, mean clock arrival at the top registers %.1f ps" $corner $top_mean]
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
      puts [format "cts: %s corner, %s registers %+.1f ps from the top mean" $corner $lane [lane_offset $lane $corner $top_mean]]
    }
  }
}

# Compare the lane registers with the top registers
# A lane register is clocked at its clk pin plus the lane's own insertion
# delay, which the lane view leaves out of the pin arrival.
set top_means {}
foreach corner $::env(CORNERS) {
  dict set top_means $corner [mean_clock_arrival clk $corner]
}
report_lanes $top_means

# Delay the lanes that the tree clocks early
# The tree builder balances each lane pin against the lane insertion delay,
# but not against the mean of the top registers, and left the west lanes
# up to 37 ps early. A buffer in front of the lane clock pin brings them back.
set block [ord::get_db_block]
set slow_mean [dict get $top_means slow]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  for {set step 1} {$step <= 3 && [lane_offset $lane slow $slow_mean] < -$::env(LANE_CLOCK_WINDOW)} {incr step} {
    set box [[[$block findInst $lane] findITerm clk] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::env(LANE_CLOCK_DELAY_CELL) -load_pins [get_pins $lane/clk] \
      -location [list $x $y] -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay
    set_dont_touch [get_cells ${lane}_clock_delay*]
    estimate_parasitics -placement
    puts [format "cts: %s clock delayed by buffer %d" $lane $step]
  }
}

report_lanes $top_means

# Report the staging macro clock pins
foreach corner $::env(CORNERS) {
  set staging {}
  foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[string match */clk [get_full_name $pin]]} {
        lappend staging [clock_pin_arrival $pin $corner]
      }
    }
  }
  puts [format "cts: %s corner, %d staging macro clock pins from %.1f to %.1f ps" $corner [llength $staging] \
    [tcl::mathfunc::min {*}$staging] [tcl::mathfunc::max {*}$staging]]
}
report_clock_skew

# Repair setup and hold at both corners
# The feed-through from rst_n and the setup of scan_en are left out, as in
# the repair after placement (repair_timing.tcl). Later stages of the flow
# inherit both exceptions, and sign-off times the committed constraints.
set_false_path -from [get_ports rst_n] -to [get_ports s_axis_tready]
set_false_path -setup -from [get_ports scan_en]
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
