# Supply bumps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]

# Each net has a bump every 40 um in both directions, and the VSS array is
# offset by half a pitch, so the nearest bumps of opposite nets are 28 um apart.
set bump_pitch 40.0
set bump_size 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect the M9 straps of each net
proc m9_straps {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Place bump pins where a strap of the net lies under a bump
foreach {net_name offset} {VDD 0.0 VSS 0.5} {
  set net [$block findNet $net_name]
  set straps [m9_straps $net]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bumps 0
  set pins 0
  for {set y [expr {$bump_pitch * (0.5 + $offset)}]} {$y + $bump_size / 2 < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch * (0.5 + $offset)}]} {$x + $bump_size / 2 < $die_width} {set x [expr {$x + $bump_pitch}]} {
      set low_x [ord::microns_to_dbu [expr {$x - $bump_size / 2}]]
      set high_x [ord::microns_to_dbu [expr {$x + $bump_size / 2}]]
      set low_y [ord::microns_to_dbu [expr {$y - $bump_size / 2}]]
      set high_y [ord::microns_to_dbu [expr {$y + $bump_size / 2}]]
      set covered 0
      foreach strap $straps {
        lassign $strap strap_low_x strap_low_y strap_high_x strap_high_y
        if {$strap_high_x <= $low_x || $strap_low_x >= $high_x || $strap_high_y <= $low_y || $strap_low_y >= $high_y} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m9 [expr {max($strap_low_x, $low_x)}] [expr {max($strap_low_y, $low_y)}] \
          [expr {min($strap_high_x, $high_x)}] [expr {min($strap_high_y, $high_y)}]
        $pin setPlacementStatus FIRM
        incr pins
        set covered 1
      }
      incr bumps $covered
    }
  }
  puts "bumps: $net_name has $bumps bumps with $pins pins on M9"
}
