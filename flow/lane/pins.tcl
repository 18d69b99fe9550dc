# Lane pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set layer_name $::env(LANE_PIN_LAYER)
set layer [$tech findLayer $layer_name]

# Collect free pin slots on the pin layer
# Every LANE_PIN_TRACKS-th track is a slot, except where a supply strap of the same layer would stand over the pin.
set grid [$block findTrackGrid $layer]
set track_xs [$grid getGridX]
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
set slots {}
set index 0
foreach x $track_xs {
  if {$index % $::env(LANE_PIN_TRACKS) == 0} {
    set blocked 0
    foreach span $strap_spans {
      if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend slots [expr {double($x) / $dbu}]
    }
  }
  incr index
}
set slot_pitch [expr {$::env(LANE_PIN_TRACKS) * double([lindex $track_xs 1] - [lindex $track_xs 0]) / $dbu}]
puts "pins: [llength $slots] slots on $layer_name at [format %.3f $slot_pitch] um"

# Build the wanted positions
# Each group is centred on a target and spread at the slot pitch, with a tenth added for the slots lost to straps.
set step [expr {1.1 * $slot_pitch}]
set wanted {}
proc group_targets {names centre step} {
  set start [expr {$centre - 0.5 * ([llength $names] - 1) * $step}]
  set targets {}
  set k 0
  foreach name $names {
    lappend targets [list [expr {$start + $k * $step}] $name]
    incr k
  }
  return $targets
}
proc bits {port low count} {
  set names {}
  for {set i $low} {$i < $low + $count} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

# Place column groups over their channels
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set slice $::env(LANE_SLICE_WIDTH)
set accept_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]
set channel_centre [expr {$accept_width + 0.5 * $::env(LANE_CHANNEL_WIDTH)}]
for {set c 0} {$c < 6} {incr c} {
  set names [concat [bits cfg_accept [expr {64 * $c}] 64] [bits tuple_code [expr {20 * $c}] 20] \
    [bits cfg_bound [expr {24 * $c}] 24] [bits cfg_edge [expr {128 * $c}] 128]]
  lappend wanted {*}[group_targets $names [expr {$core_x + $c * $slice + $channel_centre}] $step]
}

# Place shared ports in the middle
set shared [concat {clk rst_n tuple_valid cfg_row_valid} [bits cfg_row 0 8] {cfg_bound_valid} \
  [bits cfg_query 0 6] {bist_mode bist_start test_mode scan_en} \
  {match_valid} [bits match_vector 0 64] {bist_done} [bits bist_fail 0 12]]
lappend wanted {*}[group_targets $shared [expr {0.5 * $die_width}] $step]

# Place chain ends under their strips
# Chains are stitched in 16 strips of equal flop count, each running north on its west half and back on its east half.
set chains $::env(SCAN_CHAINS)
set strip [expr {($die_width - 2 * $core_x) / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set strip_x [expr {$core_x + $i * $strip}]
  lappend wanted [list [expr {$strip_x + 0.25 * $strip}] "scan_in\[$i\]"]
  lappend wanted [list [expr {$strip_x + 0.75 * $strip}] "scan_out\[$i\]"]
}

# Check every port is planned once
set planned [lmap entry $wanted {lindex $entry 1}]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $planned} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 901 "pins: no position for [llength $missing] ports, such as [lindex $missing 0]"
}
if {[llength [lsort -unique $planned]] != [llength $planned]} {
  utl::error FLW 902 "pins: a port is planned twice"
}

# Legalize onto slots in order of position
set wanted [lsort -real -index 0 $wanted]
set slot_index 0
set slot_count [llength $slots]
set pin_height 0.192
set worst_shift 0.0
foreach entry $wanted {
  lassign $entry target name
  while {$slot_index < $slot_count - 1 && [lindex $slots $slot_index] < $target - 0.5 * $slot_pitch} {
    incr slot_index
  }
  if {$slot_index >= $slot_count} {
    utl::error FLW 903 "pins: the pin edge is full at $name"
  }
  set x [lindex $slots $slot_index]
  set worst_shift [expr {max($worst_shift, abs($x - $target))}]
  place_pin -pin_name $name -layer $layer_name -location [list $x [expr {0.5 * $pin_height}]] \
    -pin_size [list [expr {[$layer getWidth] / double($dbu)}] $pin_height]
  incr slot_index
}
puts "pins: placed [llength $wanted] pins on the south edge, largest shift [format %.2f $worst_shift] um"
