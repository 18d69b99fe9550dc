# BIST timing of each power group

# Read the settings
foreach name {BIST_TOP BIST_LANE BIST_CORNER BIST_SDC BIST_LIB_DIR BIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "bist_timing: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(BIST_CORNER)
set lib_dir $::env(BIST_LIB_DIR)
set top_netlist $::env(BIST_TOP)/layout/final.v
set lane_netlist $::env(BIST_LANE)/layout/final.v
set top_spef $::env(BIST_TOP)/parasitics/$corner.spef
set lane_spef $::env(BIST_LANE)/parasitics/$corner.spef
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $::env(BIST_SDC)] {
  if {![file readable $file]} {
    puts "bist_timing: FAIL cannot read $file"
    exit 1
  }
}
puts "bist_timing: mode bist, corner $corner"

# Read the cells and memories of the corner
set date_of_kind {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  foreach {kind date} $date_of_kind {
    set base $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib
    if {[file exists $base]} {
      read_liberty $base
    } else {
      read_liberty $base.gz
    }
  }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$memory.lib
}

# Link the top with its four lanes
read_verilog $lane_netlist
read_verilog $top_netlist
link_design spf_top
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $lane_spef
}
read_spef $top_spef
puts "bist_timing: design linked and annotated"

# Apply the bist mode of the top constraints
set sdc_mode bist
set clock_tree_built 1
source $::env(BIST_SDC)
set_propagated_clock [all_clocks]

# Name register and macro pins by their instance once
proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc named_pins {pins} {
  set named {}
  foreach pin $pins {
    lappend named [instance_of $pin] $pin
  }
  return $named
}

# Leave out the scan inputs. With scan_en held at 0 their checks belong to
# the shift paths, which the shift mode times.
set functional_data_pins {}
foreach pin [all_registers -data_pins] {
  if {![string match */SI [get_full_name $pin]] && ![string match */SE [get_full_name $pin]]} {
    lappend functional_data_pins $pin
  }
}
set register_data_pins [named_pins $functional_data_pins]
set register_clock_pins [named_pins [all_registers -clock_pins]]
set macro_input_pins {}
set macro_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  if {[string match */clk [get_full_name $pin]]} {
    lappend macro_clock_pins [instance_of $pin] $pin
  } else {
    lappend macro_input_pins [instance_of $pin] $pin
  }
}
set functional_ends [concat $functional_data_pins [all_outputs]]
foreach {instance pin} $macro_input_pins {
  lappend functional_ends $pin
}

# Name the blocks of each group
# A block lists its registers, its memories and, for the collars, the BIST
# registers whose paths into them count. The lane collars take their select
# from the lane edge register, which the case analysis at the sequencer does
# not reach, so the bist mode also times their functional inputs. Only paths
# from the controller, the lane edge, the collars and the memories count
# there. The other blocks count every path that starts or ends in them.
set blocks {
  {lanes_0_1 collars {u_lane0/*u_collar.* u_lane1/*u_collar.*} {u_lane0/*u_macro u_lane1/*u_macro}
    {u_lane0/u_bist_ctrl.* u_lane0/bist_mode_in$* u_lane0/*u_collar.* u_lane1/u_bist_ctrl.* u_lane1/bist_mode_in$* u_lane1/*u_collar.*}}
  {lanes_0_1 controllers {u_lane0/u_bist_ctrl.* u_lane1/u_bist_ctrl.*} {} {}}
  {lanes_0_1 lane_edge {u_lane0/bist_mode_in$* u_lane0/bist_start_in$* u_lane0/bist_done$* u_lane0/bist_fail?*
                        u_lane1/bist_mode_in$* u_lane1/bist_start_in$* u_lane1/bist_done$* u_lane1/bist_fail?*} {} {}}
  {lanes_2_3 collars {u_lane2/*u_collar.* u_lane3/*u_collar.*} {u_lane2/*u_macro u_lane3/*u_macro}
    {u_lane2/u_bist_ctrl.* u_lane2/bist_mode_in$* u_lane2/*u_collar.* u_lane3/u_bist_ctrl.* u_lane3/bist_mode_in$* u_lane3/*u_collar.*}}
  {lanes_2_3 controllers {u_lane2/u_bist_ctrl.* u_lane3/u_bist_ctrl.*} {} {}}
  {lanes_2_3 lane_edge {u_lane2/bist_mode_in$* u_lane2/bist_start_in$* u_lane2/bist_done$* u_lane2/bist_fail?*
                        u_lane3/bist_mode_in$* u_lane3/bist_start_in$* u_lane3/bist_done$* u_lane3/bist_fail?*} {} {}}
  {staging collars {u_staging.*u_collar.*} {u_staging.*u_macro} {u_staging.u_bist_ctrl.* u_staging.*u_collar.*}}
  {staging controllers {u_staging.u_bist_ctrl.*} {} {}}
  {all sequencer {u_bist_seq.*} {} {}}
}

# Keep the pins whose instance matches a pattern
proc matching_pins {named patterns} {
  set found {}
  foreach {instance pin} $named {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

# Find the worst path of one check between startpoints and endpoints
# An empty list of startpoints leaves them free.
proc worst_path {delay from_pins to_pins} {
  if {[llength $to_pins] == 0} {
    return {}
  }
  if {[llength $from_pins] == 0} {
    set ends [find_timing_paths -path_delay $delay -to $to_pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay $delay -from $from_pins -to $to_pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || [string is alpha $slack]} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  return $worst
}

# Time each block at setup and hold
set out [open $::env(BIST_OUT) w]
puts $out "# Written by scripts/handoff/bist_timing.tcl from the sign-off layouts, mode bist, corner $corner"
puts $out [join {corner group block check slack_ps startpoint endpoint} "\t"]
set failed 0
foreach block $blocks {
  lassign $block group name register_patterns macro_patterns source_patterns
  set own_ends [concat [matching_pins $register_data_pins $register_patterns] [matching_pins $macro_input_pins $macro_patterns]]
  set own_starts [matching_pins $register_clock_pins $register_patterns]
  set sources [concat [matching_pins $register_clock_pins $source_patterns] [matching_pins $macro_clock_pins $macro_patterns]]
  puts "bist_timing: $group $name, [llength $own_ends] endpoints, [llength $own_starts] startpoints, [llength $sources] sources"
  if {[llength $own_ends] == 0 || [llength $own_starts] == 0} {
    puts "bist_timing: FAIL no register found for $group $name"
    set failed 1
    continue
  }
  foreach {check delay} {setup max hold min} {
    if {[llength $source_patterns] > 0} {
      set worst [worst_path $delay $sources $own_ends]
    } else {
      set worst [worst_path $delay {} $own_ends]
      set other [worst_path $delay $own_starts $functional_ends]
      if {$other ne "" && ($worst eq "" || [lindex $other 0] < [lindex $worst 0])} {
        set worst $other
      }
    }
    if {$worst eq ""} {
      puts "bist_timing: FAIL no constrained $check path for $group $name"
      set failed 1
      continue
    }
    lassign $worst slack startpoint endpoint
    set start_name [get_full_name $startpoint]
    set end_name [get_full_name $endpoint]
    puts $out [join [list $corner $group $name $check [format %.1f $slack] $start_name $end_name] "\t"]
    puts [format "bist_timing: %s %s %s %s slack %.1f ps, %s to %s" $corner $group $name $check $slack $start_name $end_name]
    report_checks -path_delay $delay -from $startpoint -to $endpoint -format full_clock_expanded -digits 1
  }
}
close $out
if {$failed} {
  puts "bist_timing: FAIL $corner"
  exit 1
}
puts "bist_timing: done $corner"
exit 0
