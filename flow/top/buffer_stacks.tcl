# Buffer stacks
#
# Where a net crosses a lane or a staging macro, the repairs plan buffers
# along its wire, over the blocked area, and legalisation then moves them all
# to the nearest free row: a string of buffers on one spot, each adding its
# own delay and no distance. Run top-25 had eight such buffers (about 120 ps)
# on the scan_in ports of the north lanes, and three on m_axis_tready.
#
# A buffer is taken out where it is the only load of another buffer that
# stands within max_um of it. The first buffer of each string stays, so the
# net keeps one driver of its own; cells that are dont_touch (port buffers,
# the clock tree) and nets of ports are left alone.

proc buffer_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq ""} {
    return 0
  }
  return [get_property [lindex $cell 0] is_buffer]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
      return $iterm
    }
  }
  return "NULL"
}

proc stacked_buffers {max_um {kept {}}} {
  set limit [ord::microns_to_dbu $max_um]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || ![buffer_cell $inst]} continue
    if {[dict exists $kept [$inst getName]]} continue
    set input [single_input $inst]
    if {$input eq "NULL"} continue
    set net [$input getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set sinks 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks != 1 || $driver eq "NULL" || ![buffer_cell $driver]} continue
    set output [single_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set out_net [$output getNet]
    if {[$out_net isDoNotTouch] || [$out_net getSigType] ne "SIGNAL" || [llength [$out_net getBTerms]]} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $limit} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc collapse_buffer_stacks {max_um tag} {
  set block [ord::get_db_block]
  set removed 0
  set kept {}
  for {set round 0} {$round < 20} {incr round} {
    set names [stacked_buffers $max_um $kept]
    if {![llength $names]} break
    # remove_buffers without names strips every buffer, so it is called only with a list
    remove_buffers {*}$names
    set progress 0
    foreach name $names {
      if {[$block findInst $name] eq "NULL"} {
        incr removed
        incr progress
      } else {
        # The resizer refused it (a feed-through or constrained buffer)
        dict set kept $name 1
      }
    }
    if {!$progress} break
  }
  puts "buffers: $tag, $removed stacked buffers taken out (within $max_um um of their driving buffer), [dict size $kept] refused"
  return $removed
}
