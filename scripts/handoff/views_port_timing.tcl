# Port timing of the top, routed or from its timing view

foreach name {PORTS_SOURCE PORTS_CORNER PORTS_LIB_DIR PORTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_port_timing: FAIL $name is not set"
    exit 1
  }
}
set source $::env(PORTS_SOURCE)
set corner $::env(PORTS_CORNER)
if {$source ni {routed view}} {
  puts "views_port_timing: FAIL PORTS_SOURCE is $source, not routed or view"
  exit 1
}
proc need {args} {
  foreach name $args {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      puts "views_port_timing: FAIL $name does not name a readable file"
      exit 1
    }
  }
}
puts "views_port_timing: $source top at $corner"
source [file dirname [info script]]/views_libraries.tcl
suppress_msg 1212

# Read the routed top with its constraints
# The constraints are read as the timing view was written: the flow's mode, no drivers, a built tree.
if {$source eq "routed"} {
  need PORTS_NETLIST PORTS_LANE_LIB PORTS_SPEF PORTS_SDC
  read_corner_libraries $::env(PORTS_LIB_DIR) $corner
  read_liberty $::env(PORTS_LANE_LIB)
  read_verilog $::env(PORTS_NETLIST)
  link_design spf_top
  read_spef $::env(PORTS_SPEF)

  set ::sdc_mode flow
  set ::sdc_drivers 0
  set ::clock_tree_built 1
  source $::env(PORTS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PORTS_SPEF)
}

# Read the timing view inside a wrapper
# The wrapper joins its ports to the cell by wire, so each figure comes from the view alone. The memories are read for the derates that the constraints set on them.
if {$source eq "view"} {
  need PORTS_VIEW PORTS_SDC
  read_liberty $::env(PORTS_VIEW)
  foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $::env(PORTS_LIB_DIR)/$memory.lib
  }

  # Find the buses and their widths
  set widths {}
  set directions {}
  foreach pin [get_lib_pins */spf_top/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      if {![dict exists $widths $base] || [dict get $widths $base] < $index + 1} {
        dict set widths $base [expr {$index + 1}]
      }
    } elseif {[regexp {^\w+$} $name]} {
      set base $name
      dict set widths $base 0
    } else {
      continue
    }
    dict set directions $base $direction
  }

  # Write and link the wrapper
  set wrapper [file rootname $::env(PORTS_OUT)]_wrapper.v
  set file [open $wrapper w]
  puts $file "module spf_top_view ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $base] $range$base;"
  }
  set links [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
  puts $file "  spf_top u_top ([join $links {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design spf_top_view
  puts "views_port_timing: read $::env(PORTS_VIEW) in $wrapper"


  set ::sdc_mode flow
  set ::sdc_drivers 0
  set ::clock_tree_built 1
  source $::env(PORTS_SDC)
  set_propagated_clock [all_clocks]
}

# Leave out the reconvergence credit
# A port figure counts from the clk pin, which shares no clock path with the outside, and the credit would also reorder the paths to one port.
sta::set_crpr_enabled 0

set out [open $::env(PORTS_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ps {value} { format %.3f [sta::time_sta_ui $value] }

# Record the period and the mean clock arrival
emit period [ps [[lindex [all_clocks] 0] period]]
if {$source eq "routed"} {
  set mean [mean_clock_arrival clk]
  emit arrival [format %.3f $mean]
  puts [format "views_port_timing: %s mean clock arrival at the port registers %.2f ps" $corner $mean]
}

# Time each input from its own arrival
# setup and hold are the checks' needs against the clk pin, combinational the delay to an output.
set inputs 0
foreach port [all_inputs] {
  if {[get_full_name $port] eq "clk"} continue
  set figures {}
  foreach side {max min} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
      set through [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {[$end is_output_delay]} {
        set kind combinational_$side
        set value $through
        set worse $side
      } elseif {[$end is_check]} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        if {$side eq "max"} {
          set value [expr {$through + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end margin] + [$end target_clk_delay] - $through}]
        }
        set worse max
      } else {
        continue
      }
      if {![dict exists $figures $kind]} {
        dict set figures $kind $value
      } else {
        dict set figures $kind [tcl::mathfunc::$worse [dict get $figures $kind] $value]
      }
    }
  }
  dict for {kind value} $figures {
    emit figure [get_full_name $port] $kind [ps $value]
  }
  if {[incr inputs] % 200 == 0} {
    puts "views_port_timing: timed $inputs inputs"
  }
}
puts "views_port_timing: timed $inputs inputs"

# Time each output from the clock
# Paths from inputs can come first at an output, as at s_axis_tready, so a longer list is drawn where the first holds none from a register.
set outputs 0
foreach port [all_outputs] {
  foreach side {max min} {
    set found {}
    foreach count {20 1000} {
      foreach end [find_timing_paths -to $port -path_delay $side -group_path_count $count -endpoint_path_count $count] {
        if {[[[[$end path] start_path] pin] is_top_level_port]} continue
        lappend found [$end data_arrival_time]
      }
      if {[llength $found]} break
    }
    if {[llength $found]} {
      emit figure [get_full_name $port] clock_to_output_$side [ps [tcl::mathfunc::$side {*}$found]]
    }
  }
  if {[incr outputs] % 200 == 0} {
    puts "views_port_timing: timed $outputs outputs"
  }
}
puts "views_port_timing: timed $outputs outputs"
emit end
close $out
puts "views_port_timing: wrote $::env(PORTS_OUT)"
