# Lane after clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the insertion delay
foreach corner $::env(CORNERS) {
  if {[catch {mean_clock_arrival clk $corner} arrival]} {
    puts "cts: no mean clock arrival at the $corner corner: $arrival"
  } else {
    puts [format "cts: mean clock arrival at the registers, %s corner, %.1f ps" $corner $arrival]
  }
}
report_clock_skew

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
