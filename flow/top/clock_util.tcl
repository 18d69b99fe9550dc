# Clock and cell reports shared by the hooks after the tree and the ECO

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

# Clock pins of the registers below a clock gate, through the buffers of its subtree
proc gated_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_pin_arrival {pins corner} {
  set times [lmap pin $pins { clock_pin_arrival [get_pins $pin] $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc latest_pin_arrival {pins corner} {
  set times [lmap pin $pins { clock_pin_arrival [get_pins $pin] $corner }]
  return [tcl::mathfunc::max {*}$times]
}

proc report_slvt_share {when} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cts: %s, %d of %d standard cells SLVT (%.1f%%)" $when $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Keep the buffer at each port
# Sign-off wants a buffer wherever a port meets logic, and the setup repair
# after the tree of run 17 removed the one behind s_axis_tvalid. Each buffer
# that is the only load of an input port or the driver of an output port is
# marked dont_touch before a repair.
proc protect_port_buffers {} {
  set kept 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [get_full_name $port] in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    } else {
      set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $pins] != 1} continue
    set cell [get_cells -of_objects $pins]
    if {[string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
      set_dont_touch $cell
      incr kept
    }
  }
  puts "port buffers kept: $kept"
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Move a clock gate up the tree while its registers lie late
# While the mean arrival of the registers behind the gate (or the latest, with
# measure set to latest) lies more than the window after the given mean, the
# gate's clock pin moves to the net that feeds its clock buffer, one tree
# level up, at most max_steps times. A leaf buffer left without load is
# removed, and the wires of the touched nets are destroyed so that the router
# routes them again. With an enable margin given, a gate stays where the move
# would take its enable's setup slack below that margin, as the clock at the
# gate comes earlier by the delay of the buffer that it leaves.
proc lift_clock_gate {gate corner mean window max_steps tag {measure mean} {enable_margin ""}} {
  set pins [gated_clock_pins $gate]
  for {set step 0} {$step <= $max_steps} {incr step} {
    set offset [expr {[${measure}_pin_arrival $pins $corner] - $mean}]
    puts [format "%s: %s, %d registers, %s %+.1f ps from the mean" $tag [$gate getName] [llength $pins] $measure $offset]
    if {$step == $max_steps || $offset <= $window} break
    set clock_in [$gate findITerm CLK]
    set net [$clock_in getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$enable_margin ne ""} {
      set earlier [expr {[clock_pin_arrival [get_pins [$gate getName]/CLK] $corner] \
        - [clock_pin_arrival [get_pins [[$driver getInst] getName]/A] $corner]}]
      set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
      if {$enable_slack - $earlier < $enable_margin} {
        puts [format "%s: %s stays, its enable slack %.1f ps would fall by %.1f ps" $tag [$gate getName] \
          $enable_slack $earlier]
        break
      }
    }
    $clock_in disconnect
    $clock_in connect $upper
    foreach touched [list $net $upper] {
      if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
      }
    }
    if {[llength [$net getITerms]] == 1} {
      set leaf [$driver getInst]
      $driver disconnect
      [$leaf findITerm A] disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
    puts [format "%s: %s moved one tree level up" $tag [$gate getName]]
  }
}
