# Stand-alone SDC session

# Read the settings
foreach name {SDC_ROLE SDC_DESIGN SDC_MODE SDC_NETLIST SDC_SPEF SDC_LIBS SDC_WRITTEN SDC_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc_timing: FAIL $name is not set"
    exit 1
  }
}
set role $::env(SDC_ROLE)
set design $::env(SDC_DESIGN)
set mode $::env(SDC_MODE)
if {$role ni {write check}} {
  puts "sdc_timing: FAIL role $role is neither write nor check"
  exit 1
}
set inputs [list $::env(SDC_NETLIST) $::env(SDC_SPEF) {*}$::env(SDC_LIBS)]
if {$role eq "write"} {
  if {![info exists ::env(SDC_SOURCE)]} {
    puts "sdc_timing: FAIL SDC_SOURCE is not set"
    exit 1
  }
  lappend inputs $::env(SDC_SOURCE)
} else {
  lappend inputs $::env(SDC_WRITTEN) $::env(SDC_SLACK)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "sdc_timing: FAIL cannot read $file"
    exit 1
  }
}
puts "sdc_timing: $role $design, mode $mode, corner SS"

# Read the cells, memories and blocks of the slow corner
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}

# Link the routed netlist
read_verilog $::env(SDC_NETLIST)
if {[catch {link_design $design} message]} {
  puts "sdc_timing: FAIL cannot link $design: $message"
  exit 1
}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    puts "sdc_timing: FAIL [get_full_name $inst] has no cell in the libraries"
    exit 1
  }
}

# Annotate the sign-off parasitics
read_spef $::env(SDC_SPEF)
# Drivers without a net in the parasitics are allowed only where nothing loads them, such as unread input bits.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> missing names partial]} {
  puts "sdc_timing: FAIL cannot parse the parasitics annotation report"
  exit 1
}
set unloaded 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "sdc_timing: FAIL cannot find the driver $name"
    exit 1
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "sdc_timing: FAIL $name drives a net without parasitics"
    exit 1
  }
  incr unloaded
}
if {$unloaded != $missing || $partial != 0} {
  puts "sdc_timing: FAIL $missing drivers without parasitics, $unloaded of them unloaded, $partial partly annotated"
  exit 1
}
puts "sdc_timing: parasitics on every loaded net, $unloaded unloaded drivers"

# Record where each exception and derate comes from
# The written SDC loses the source comments, so each call is logged with its line and objects for the reasons pass.
# The timer reads each frame's command as a list when it reports a line, so the wrappers avoid {*}.
set recorded {timing_derate case_analysis false_path multicycle_path max_delay min_delay disable_timing clock_groups sense logic_zero logic_one}
set record_file ""
proc record_call {command arguments} {
  set frame [info frame -2]
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    puts "sdc_timing: FAIL $command called from no source line"
    exit 1
  }
  set names {}
  set words {}
  foreach argument $arguments {
    set objects 1
    foreach item $argument {
      if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
        set objects 0
        break
      }
    }
    if {$objects && [llength $argument]} {
      foreach item $argument {
        lappend names [get_full_name $item]
      }
    } else {
      lappend words $argument
    }
  }
  puts $::record_file [join [list $command [dict get $frame file] [dict get $frame line] [join $words " "] [join $names " "]] "\t"]
}

if {$role eq "write"} {
  set record_file [open $::env(SDC_WRITTEN).calls w]
  # unset_case_analysis is logged too: a mode that frees a port held by the constraints it reads (capture frees scan_en)
  # leaves the earlier case out of the written SDC.
  foreach command [concat [lmap short $recorded {string cat set_ $short}] unset_case_analysis] {
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
      record_call %s $args
      uplevel 1 [linsert $args 0 ::recorded_%s]
    } $command $command]
  }

  # Source the project constraints as sign-off does
  set sdc_mode $mode
  set clock_tree_built 1
  source $::env(SDC_SOURCE)
  close $record_file
} else {
  # Read the written constraints alone
  if {[catch {read_sdc $::env(SDC_WRITTEN)} message]} {
    puts "sdc_timing: FAIL reading $::env(SDC_WRITTEN): $message"
    exit 1
  }
}

# Measure the worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e29 || abs($hold) > 1e29} {
  puts "sdc_timing: FAIL no constrained path (setup '$setup', hold '$hold')"
  exit 1
}
puts [format "sdc_timing: %s %s %s setup %.4f ps, hold %.4f ps" $role $design $mode $setup $hold]

if {$role eq "write"} {
  # Write the constraints out as plain values
  write_sdc -digits 6 -no_timestamp $::env(SDC_WRITTEN)
  set out [open $::env(SDC_SLACK) w]
  puts $out [format "setup %.4f\nhold %.4f" $setup $hold]
  close $out
  puts "sdc_timing: wrote $::env(SDC_WRITTEN)"
  exit 0
}

# Compare with the session of the project constraints
set in [open $::env(SDC_SLACK)]
set expected [read $in]
close $in
if {![regexp {setup (\S+)\s+hold (\S+)} $expected -> expected_setup expected_hold]} {
  puts "sdc_timing: FAIL cannot parse $::env(SDC_SLACK)"
  exit 1
}
set failed 0
foreach {check now before} [list setup $setup $expected_setup hold $hold $expected_hold] {
  if {[format %.4f $now] ne [format %.4f $before]} {
    puts [format "sdc_timing: FAIL %s %s %s %.4f ps against %.4f ps from the project constraints" $design $mode $check $now $before]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "sdc_timing: pass $design $mode, setup and hold equal to the project constraints"
exit 0
