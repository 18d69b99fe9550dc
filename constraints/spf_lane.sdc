# Pauraque-SPF lane constraints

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

# Derate the memories by 10% because they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
# Timing views are written with sdc_drivers set to 0, because a driving cell on clk would be counted into every arc of the view.
if {![info exists sdc_drivers] || $sdc_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Test controls
if {$sdc_mode eq "shift"} {
  # Hold scan enable and test mode high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode ne "flow"} {
  # Hold scan enable and test mode low in functional and BIST use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold test mode high in the flow
  # test_mode is static in every mode and only gates the chain ends, so its
  # feed-through to scan_out is never a transfer. Held at 1, the chain ends are
  # timed from their last flops as in shift.
  set_case_analysis 1 [get_ports test_mode]

  # Give scan enable the cycles of a shift period
  # Sign-off times the scan_en paths in capture at 10 ns, and holds scan_en in
  # func, bist and shift. Timed at 740 ps here, they made the resizer build a tree of
  # about 3,500 cells for a speed that scan_en never runs at. The hold check stays
  # at the launch edge, so scan_en still gets its hold repair.
  set_multicycle_path -setup 13 -from [get_ports scan_en]
  set_multicycle_path -hold 12 -from [get_ports scan_en]
}

# Collar select
# In func the select is timed like any other register output, because the top switches bist_mode at full speed.
if {$sdc_mode eq "bist"} {
  # Hold the registered collar select at BIST, so that only the controller paths are timed
  # The flop keeps its true value and has only an inverted output.
  set_case_analysis 0 [get_pins {bist_mode_in$*/QN}]
}

# Port budgets
# Every lane port is registered at the lane edge. The top keeps 65% of the period for its own register and the wire to the lane pin, and the lane keeps the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set lane_share [expr {0.65 * $clock_period}]
set lane_inputs [get_ports {rst_n tuple_* cfg_* bist_mode bist_start}]
set lane_outputs [get_ports {match_* bist_done bist_fail*}]
set_input_delay {*}$outside -max $lane_share $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $lane_share $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Test ports
# scan_en fans out to every scan flop and clock gate of the lane, so the test ports get half the period inside.
# test_mode is held by case analysis in every mode, so its delay times nothing.
set test_share [expr {0.50 * $clock_period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $test_share $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_share $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
