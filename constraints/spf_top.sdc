# Pauraque-SPF top constraints

# Select the mode
# Sign-off sets sdc_mode to func, bist or shift. The flow leaves it unset and gets the mission clock with scan_en free, so that shift paths get hold repair.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
  set clock_period 10000.0
} else {
  set clock_period 740.0
}

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the staging memories by 10% because they have only a typical view
set staging_macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $staging_macros
set_timing_derate -late 1.10 -cell_delay $staging_macros

# Drivers and loads
# Timing views and their port checks read these constraints with sdc_drivers at 0, so that each arc starts at the bare clk pin.
if {![info exists sdc_drivers] || $sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports m_axis_t*]

# Test controls
if {$sdc_mode eq "shift"} {
  # Hold scan enable and test mode high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode ne "flow"} {
  # Hold scan enable and test mode low in functional and BIST use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # Hold the lane chain ends low in functional and BIST use
  # Each lane gates its 16 chain ends with test_mode, so they are 0 while
  # test_mode is 0; the lane equivalence proof, with test_mode at 0, shows
  # them equal to the RTL's constant 0. The lane timing view has only the arcs
  # from the clock, which carry no constant, so the case stands in for the
  # lane's gates.
  set_case_analysis 0 [get_pins {u_lane*/scan_out*}]

  # Leave the lane chain inputs untimed in functional and BIST use
  # Inside each lane, scan_in reaches only scan inputs that scan_en selects,
  # and scan_en is 0 here. The lane equivalence proof, with scan_en at 0,
  # shows the routed lane equal to its RTL, which reads no scan_in, so no lane
  # register or output depends on scan_in in these modes. The lane timing view
  # carries the setup arcs at scan_in without the select; shift times them.
  # Given as a through point, the same line also reaches the lane's scan
  # flops when the lanes are read flat (make flat-timing).
  set_false_path -through [get_pins {u_lane*/scan_in*}]
} else {
  # Hold test mode high in the flow
  # test_mode is static in every mode and only gates the chain ends, so its
  # feed-through to scan_out is never a transfer. Held at 1, the chain ends are
  # timed from their last flops as in shift.
  set_case_analysis 1 [get_ports test_mode]

  # Give the chain ends the cycles of a shift period
  # The chain ends change only while test_mode is 1, where sign-off times them
  # in shift at 10 ns. Timed at 740 ps here, the paths from the lane chain
  # ends across the die to the south edge missed by about 220 ps after the
  # tree and drew buffers for a speed that they never run at. The hold check
  # stays at the launch edge.
  set_multicycle_path -setup 13 -to [get_ports scan_out*]
  set_multicycle_path -hold 12 -to [get_ports scan_out*]

  # Give the lane chain inputs the cycles of a shift period
  # They are read only while scan_en is 1 (see the false path of func and
  # bist above), where sign-off times them in shift at 10 ns. Timed at 740 ps
  # here, the scan_in ports on the south edge to the north lanes missed by
  # about 96 ps at placement (run top-25) and drew strings of buffers. The
  # hold check stays at the launch edge.
  set_multicycle_path -setup 13 -to [get_pins {u_lane*/scan_in*}]
  set_multicycle_path -hold 12 -to [get_pins {u_lane*/scan_in*}]
}

# Collar select
# In func the select and both collar inputs are timed, because the sequencer switches bist_mode at full speed.
if {$sdc_mode eq "bist"} {
  # Hold the sequencer's collar select at BIST, so that only the controller paths are timed
  # The flop keeps its true value and has only an inverted output.
  set_case_analysis 0 [get_pins {u_bist_seq.bist_mode$*/QN}]
}

# Port budgets
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$sdc_mode eq "shift"} {
  set tuple_budget [expr {0.40 * $clock_period}]
  set result_budget [expr {0.40 * $clock_period}]
} else {
  set tuple_budget 300.0
  set result_budget 330.0
}
set port_budget [expr {0.40 * $clock_period}]

# Tuple interface
set tuple_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max $tuple_budget $tuple_inputs
set_input_delay {*}$outside -min 0 $tuple_inputs
set_output_delay {*}$outside -max $tuple_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Result interface
set result_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max $result_budget [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset and test ports
# scan_en is timed from its port in capture (spf_top_capture.sdc). test_mode
# is held by case analysis in every mode, so its delay times nothing.
set other_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
