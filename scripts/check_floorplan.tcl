# Floorplan and scan target check

# Read the settings
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_SCAN_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc result {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "check_floorplan: pass $name ($detail)"
  } else {
    incr ::failures
    puts "check_floorplan: FAIL $name ($detail)"
  }
}

# Load the layout
foreach file [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_SCAN_MAP)]] {
  if {![file readable $file]} {
    puts "check_floorplan: FAIL cannot read $file"
    exit 1
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts "check_floorplan: $level die [format %.3f $die_width] x [format %.3f $die_height] um"

# Read the flow settings
set config [open $::env(CHECK_CONFIG)]
set settings [dict create]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

# Sort the instances
set macros {}
set blocks {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
  if {[$master getType] eq "BLOCK"} {
    if {[string match "fakeram*" [$master getName]]} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Check the routing layers
set top_layer [expr {$level eq "lane" ? "M6" : "M7"}]
result routing_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset}}], target $top_layer"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set highest_pin ""
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$highest_pin eq "" || [lsearch $layer_order $layer] > [lsearch $layer_order $highest_pin]} {
        set highest_pin $layer
      }
    }
  }
}
result pin_layers [expr {$highest_pin ne "" && [lsearch $layer_order $highest_pin] <= [lsearch $layer_order $top_layer]}] \
  "highest signal pin layer $highest_pin"

# Find the edge of a port
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 dbu
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set side west
  foreach name {east south north} {
    if {[dict get $distance $name] < [dict get $distance $side]} {
      set side $name
    }
  }
  if {[dict get $distance $side] > 1.0} {
    return inside
  }
  return $side
}

# Check the pin sides
set wrong_sides {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  if {$level eq "lane"} {
    set wanted south
  } elseif {[string match "s_axis_*" $name] || $name eq "rst_n"} {
    set wanted west
  } elseif {[string match "m_axis_*" $name]} {
    set wanted east
  } else {
    set wanted south
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    lappend wrong_sides "$name on $side"
  }
}
result pin_sides [expr {$signal_pins > 0 && [llength $wrong_sides] == 0}] \
  "$signal_pins signal pins, [llength $wrong_sides] on a wrong side [lrange $wrong_sides 0 4]"

# Check the macro orientation
# The memories have their pins on M4, so only R0 and MY keep the pin layer usable.
set wrong_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong_orient "[$inst getName] [$inst getOrient]"
  }
}
set expected_macros [expr {$level eq "lane" ? 12 : 13}]
result macro_orientation [expr {[llength $macros] == $expected_macros && [llength $wrong_orient] == 0}] \
  "[llength $macros] of $expected_macros memories, [llength $wrong_orient] not R0 or MY"

# Check the keep-outs
# No standard cell may overlap a memory or lane, or sit closer than the row halo to it.
set halo_x [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0.0}]
set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 0.0}]
set intruders 0
set keepouts {}
foreach inst [concat $macros $blocks] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
    [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      incr intruders
      break
    }
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells inside a keep-out of [format %.2f $halo_x] x [format %.2f $halo_y] um"

# Check utilization
# Cells, taps and memories over the core, as the sizing rule counts them.
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu) / double($dbu)}]
if {$level eq "lane"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  result utilization [expr {$utilization >= 64.0 && $utilization <= 72.0}] \
    "[format %.1f $utilization]% of a [format %.0f $core_area] um2 core, sized at 66%, held to 64 to 72% after placement"
}

# Check the top outline and the lane placement
if {$level eq "top"} {
  set ratio [expr {$die_width / $die_height}]
  result aspect_ratio [expr {$ratio >= 1.33 && $ratio <= 1.47}] "[format %.3f $ratio]:1, target about 1.4:1"
  set lane_boxes {}
  set wrong_lane_orient {}
  foreach inst $blocks {
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set north [expr {($y0 + $y1) / 2.0 > ($die_y0 + $die_y1) / 2.0}]
    set wanted [expr {$north ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      lappend wrong_lane_orient "[$inst getName] [$inst getOrient]"
    }
    lappend lane_boxes [list [expr {[$box xMin] / double($dbu)}] $y0 [expr {[$box xMax] / double($dbu)}] $y1]
  }
  result lane_orientation [expr {[llength $blocks] == 4 && [llength $wrong_lane_orient] == 0}] \
    "[llength $blocks] lanes, north R0 and south MX, [llength $wrong_lane_orient] wrong"

  # Measure the channels between lanes of a row and to the die edge
  set widest 0.0
  set nearest_edge 1e9
  foreach a $lane_boxes {
    lassign $a ax0 ay0 ax1 ay1
    set nearest_edge [expr {min($nearest_edge, $ax0 - $die_x0, $die_x1 - $ax1, $ay0 - $die_y0, $die_y1 - $ay1)}]
    foreach b $lane_boxes {
      lassign $b bx0 by0 bx1 by1
      if {$bx0 > $ax1 && $by0 < $ay1 && $by1 > $ay0} {
        set widest [expr {max($widest, $bx0 - $ax1)}]
      }
    }
  }
  result channels [expr {$widest > 0.0 && $widest <= 10.0 + 0.001}] "widest channel between lanes [format %.3f $widest] um, limit 10 um"
  result edge_margin [expr {$nearest_edge >= 5.0 - 0.001}] "nearest lane to the die edge [format %.3f $nearest_edge] um, at least 5 um"
}

# Check the scan chains
set chains 0
set longest 0
set bad_ports {}
set map [open $::env(CHECK_SCAN_MAP)]
gets $map header
if {[lrange [split $header "\t"] 0 3] ne {chain scan_in scan_out length}} {
  puts "check_floorplan: FAIL scan map header not understood: $header"
  exit 1
}
while {[gets $map line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] < 4 || ![string is integer -strict [lindex $fields 3]]} {
    puts "check_floorplan: FAIL scan map line not understood: $line"
    exit 1
  }
  incr chains
  set longest [expr {max($longest, [lindex $fields 3])}]
  foreach port [lrange $fields 1 2] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend bad_ports "$port missing"
    } elseif {[pin_side $bterm] ne "south"} {
      lappend bad_ports "$port on [pin_side $bterm]"
    }
  }
}
close $map
set wanted_chains [expr {$level eq "lane" ? 16 : 12}]
result scan_chains [expr {$chains == $wanted_chains && $longest < 900}] "$chains chains of $wanted_chains, longest $longest flops, limit under 900"
result scan_ports [expr {$chains > 0 && [llength $bad_ports] == 0}] "chain ends on the south edge, [llength $bad_ports] wrong [lrange $bad_ports 0 3]"

# Report
puts "check_floorplan: $level [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
