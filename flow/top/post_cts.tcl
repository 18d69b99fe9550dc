# Top after clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_util.tcl]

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

# Clock the output gates earlier
# The m_axis port registers sit behind the collector's output clock gates,
# whose gate and subtree put them up to 44 ps after the mean arrival at the
# slow corner (run top-14), beyond the 37 ps that port registers may lie from
# it. Each gate whose registers lie more than the window late is moved to the
# net that feeds its clock buffer, one tree level up, at most twice.
foreach gate [insts_matching {u_collector.g_output_gate*}] {
  lift_clock_gate $gate slow [dict get $top_means slow] $::env(LANE_CLOCK_WINDOW) 2 cts
  estimate_parasitics -placement
}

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
# The setup of scan_en is left out, as in the repair after placement
# (repair_timing.tcl). Later stages of the flow inherit the exception, and
# sign-off times the committed constraints.
set_false_path -setup -from [get_ports scan_en]

# Give the scan inputs 30 ps of hold margin
# The tree estimate after placement put the fast corner's mean arrival 24 ps
# later than the extracted layout did (280.3 against 256.4 ps in run top-14),
# and the first flops of 9 to 16 chains, west of the mean reference register,
# then missed hold from their scan_in ports by up to 20 ps at sign-off while
# the flow read them met. The repair here works to a minimum input delay of
# -30 ps; sign-off times the committed 0.
set_input_delay {*}$outside -min -30 [get_ports scan_in*]

# Repair setup, then hold, then swap spare SLVT cells back to LVT
# In run top-14 the routed top had 29.8% SLVT cells against the limit of 25%:
# the setup repair swaps cells to SLVT, and the hold repair put in about 3,000
# SLVT buffers. Barring SLVT buffers from every repair (run top-15) left the
# long wires to the lanes with LVT buffer chains 60 to 70 ps short, and the
# repair's own power recovery does nothing while any path misses (run top-16).
# So the setup repair may use SLVT, the hold repair uses no SLVT buffer, and
# recover_vt.tcl swaps back every SLVT cell whose paths keep the floor.
report_slvt_share "before repair"
protect_port_buffers
repair_timing_helper -setup
report_slvt_share "after setup repair"

# Take out the buffer stacks of the setup repair and size once more
# Legalised, the buffers that the repair planned over the lanes and macros
# stand in stacks at their edges (see buffer_stacks.tcl): in a trial layout,
# four of them cost m_axis_tready about 55 ps into the output clock gates.
# The second pass sizes and rebuilds logic but adds no buffer.
detailed_placement
source [file join [file dirname [info script]] buffer_stacks.tcl]
collapse_buffer_stacks 3 "after the setup repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering
report_slvt_share "after the size-only setup repair"
set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_SL */INV*_ASAP7_75t_SL}]
repair_timing_helper -hold
report_slvt_share "after hold repair"
source [file join [file dirname [info script]] recover_vt.tcl]
recover_vt $::env(TOP_VT_FLOOR)
report_slvt_share "after swapping back"
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
