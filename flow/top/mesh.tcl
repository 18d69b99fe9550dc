# Denser M8 and M9 mesh, added after routing
#
# The drop stand-in's worst node lies at the staging memories, and of all
# layers the M8 straps weigh most there, then M9 (halving each layer's
# resistance in turn took 2.0 and 0.8 mV off its 13.7 mV). M8 and M9 carry
# no signal wire, since the top routes up to M7, so straps added there once
# the top is routed leave its placement, clock tree and wires as they are.
# The grid stage lays them at the M7 pitch, which keeps the grid the same as
# the one that the placement was made on.
#
# This puts a strap midway between each two neighbouring straps of a layer,
# with the net of the upper or right one of the two, the width of the lower
# or left one and the length that both share. Each crossing of a new strap
# with a strap of its net on the layer above or below gets the via that the
# grid put at the crossings of that layer pair. Then the bump pins are laid
# again, so that new M9 straps under a bump are sources too.

proc mesh_fail {message} {
  puts "mesh: FAIL $message"
  exit 1
}

# Straps of both supply nets as lists {net layer xMin yMin xMax yMax new}
proc mesh_straps {block layer_names} {
  set straps {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      mesh_fail "no net $net_name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name in $layer_names} {
          lappend straps [list $net_name $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
      }
    }
  }
  return $straps
}

# The one block via of a layer pair in the grid
proc mesh_via {block lower upper} {
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper} {
          dict set found [$via getName] $via
        }
      }
    }
  }
  if {[dict size $found] != 1} {
    mesh_fail "the grid has [dict size $found] vias from $lower to $upper ([dict keys $found]), not one"
  }
  return [lindex [dict values $found] 0]
}

# Via positions of the grid, as a dict of "x y" keys
proc mesh_via_positions {block via} {
  set positions {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $via} {
          dict set positions "[lindex [$box getViaXY] 0] [lindex [$box getViaXY] 1]" 1
        }
      }
    }
  }
  return $positions
}

# Centre of the whole crossing of a strap with one of the same net on the
# layer above, or nothing where they do not cross or only in part
# A crossing is whole where each strap's width lies within the other's length.
proc mesh_crossing {low high} {
  lassign $low low_net - lx0 ly0 lx1 ly1
  lassign $high high_net - hx0 hy0 hx1 hy1
  if {$low_net ne $high_net} {
    return {}
  }
  set x0 [expr {max($lx0, $hx0)}]
  set x1 [expr {min($lx1, $hx1)}]
  set y0 [expr {max($ly0, $hy0)}]
  set y1 [expr {min($ly1, $hy1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  if {$ly1 - $ly0 > $lx1 - $lx0} {
    set whole [expr {$x1 - $x0 == $lx1 - $lx0 && $y1 - $y0 == $hy1 - $hy0}]
  } else {
    set whole [expr {$y1 - $y0 == $ly1 - $ly0 && $x1 - $x0 == $hx1 - $hx0}]
  }
  if {!$whole} {
    return {}
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set mesh_block [ord::get_db_block]
set mesh_tech [ord::get_db_tech]

# New straps of one layer
# M8 runs east-west and M9 north-south: a strap's centre is then its y or x.
set mesh_new {}
foreach {layer_name axis below_name} {M8 y M7 M9 x M8} {
  set layer [$mesh_tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set straps {}
  foreach strap [mesh_straps $mesh_block $layer_name] {
    lassign $strap net_name - x0 y0 x1 y1
    if {$axis eq "y"} {
      lappend straps [list [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}] $x0 $x1 $net_name]
    } else {
      lappend straps [list [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] $y0 $y1 $net_name]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  if {[llength $straps] < 2} {
    mesh_fail "$layer_name has [llength $straps] straps"
  }
  set below_straps [concat [mesh_straps $mesh_block $below_name] [lsearch -all -inline -index 1 $mesh_new $below_name]]
  set added 0
  set unjoined 0
  foreach low [lrange $straps 0 end-1] high [lrange $straps 1 end] {
    lassign $low low_centre width low_start low_end
    lassign $high high_centre - high_start high_end net_name
    set centre [expr {($low_centre + $high_centre) / 2}]
    set half [expr {$width / 2}]
    # The new strap keeps the layer's spacing to both neighbours
    if {$centre - $half - ($low_centre + $width / 2) < $spacing || $high_centre - [lindex $high 1] / 2 - ($centre + $half) < $spacing} {
      continue
    }
    set start [expr {max($low_start, $high_start)}]
    set end [expr {min($low_end, $high_end)}]
    if {$end <= $start} {
      continue
    }
    if {$axis eq "y"} {
      set strap [list $net_name $layer_name $start [expr {$centre - $half}] $end [expr {$centre - $half + $width}] 1]
    } else {
      set strap [list $net_name $layer_name [expr {$centre - $half}] $start [expr {$centre - $half + $width}] $end 1]
    }
    # A strap that would cross no strap of its net on the layer below is left out
    set joined 0
    foreach below $below_straps {
      if {[llength [mesh_crossing $below $strap]]} {
        set joined 1
        break
      }
    }
    if {!$joined} {
      incr unjoined
      continue
    }
    lappend mesh_new $strap
    incr added
  }
  puts "mesh: $layer_name has [llength $straps] straps, $added added between them, $unjoined left out that would join no strap of their net on $below_name"
}

# Draw the new straps
set mesh_swires {}
foreach strap $mesh_new {
  lassign $strap net_name layer_name x0 y0 x1 y1
  if {![dict exists $mesh_swires $net_name]} {
    dict set mesh_swires $net_name [odb::dbSWire_create [$mesh_block findNet $net_name] ROUTED]
  }
  odb::dbSBox_create [dict get $mesh_swires $net_name] [$mesh_tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
}

# Vias at the crossings of each layer pair
# A crossing of two old straps must already have its via at its centre, or the
# grid is not laid as this script reads it.
set mesh_new_keys {}
foreach strap $mesh_new {
  dict set mesh_new_keys [lrange $strap 0 5] 1
}
foreach {lower upper} {M7 M8 M8 M9} {
  set via [mesh_via $mesh_block $lower $upper]
  set positions [mesh_via_positions $mesh_block $via]
  set old_crossings 0
  set old_missing 0
  set added 0
  foreach low [mesh_straps $mesh_block $lower] {
    foreach high [mesh_straps $mesh_block $upper] {
      set centre [mesh_crossing $low $high]
      if {![llength $centre]} {
        continue
      }
      lassign $centre x y
      set is_new [expr {[dict exists $mesh_new_keys [lrange $low 0 5]] || [dict exists $mesh_new_keys [lrange $high 0 5]]}]
      if {!$is_new} {
        incr old_crossings
        if {![dict exists $positions "$x $y"]} {
          incr old_missing
        }
        continue
      }
      odb::dbSBox_create [dict get $mesh_swires [lindex $low 0]] $via $x $y STRIPE
      incr added
    }
  }
  puts "mesh: $lower to $upper: $old_crossings crossings of the grid, $old_missing of them without a via at the centre; $added vias added with [$via getName]"
  if {$old_crossings == 0 || $old_missing > 0} {
    mesh_fail "the grid's $lower to $upper vias do not stand at the centres of its crossings"
  }
}

# Lay the bump pins again over all M9 straps
foreach net_name {VDD VSS} {
  set bterm [$mesh_block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    mesh_fail "no bump pin of $net_name"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
source [file join [file dirname [info script]] bumps.tcl]
