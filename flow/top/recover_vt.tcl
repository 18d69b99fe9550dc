# Swap SLVT cells back to LVT where timing allows

# Each SLVT standard cell, taken from the one with the most setup slack down,
# becomes its LVT twin of the same footprint if the worst path through any of
# its pins then keeps at least the floor; otherwise it is swapped back. The
# slack is read afresh before and after each swap, so the swaps already made
# count for the paths that they share. Clock tree cells and cells marked
# dont_touch, such as the port buffers, are left alone.
proc cell_slack {name} {
  set worst ""
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string match *INF* $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt {floor_ps} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[$inst isFixed] || [$inst isDoNotTouch]} continue
    set twin [string range $master 0 end-2]L
    if {[get_lib_cells -quiet */$twin] eq ""} continue
    set name [$inst getName]
    set clock_cell 0
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
        set clock_cell 1
      }
    }
    if {$clock_cell} continue
    set slack [cell_slack $name]
    if {$slack eq ""} continue
    lappend candidates [list $slack $name $master $twin]
  }
  set swapped 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry first name master twin
    set slack [cell_slack $name]
    if {$slack eq "" || $slack < $floor_ps} {
      incr kept
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    set after [cell_slack $name]
    if {$after ne "" && $after < $floor_ps} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr kept
    } else {
      incr swapped
    }
  }
  puts "recover_vt: $swapped SLVT cells swapped to LVT, $kept kept, floor $floor_ps ps"
}
