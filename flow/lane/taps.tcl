# Lane rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set distance $::env(LANE_TAP_DISTANCE)

# Cut rows around macros and place taps
tapcell -distance $distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Find rows that got no tap
# Short rows beside macros can come out of tapcell bare, so each bare row gets taps at its ends and at most two tap distances apart.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set added 0
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set has_tap 0
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $x0 && $x < $x1} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  incr bare_rows
  set tap_width [$tap_master getWidth]
  set site_width [[$row getSite] getWidth]
  set step [expr {int(2 * $distance * $dbu / $site_width) * $site_width}]
  set positions [list $x0]
  for {set x [expr {$x0 + $step}]} {$x < $x1 - $tap_width} {incr x $step} {
    lappend positions $x
  }
  lappend positions [expr {$x1 - $tap_width}]
  foreach x [lsort -integer -unique $positions] {
    set tap [odb::dbInst_create $block $tap_master "TAP_lane_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $bare_rows rows had no tap, $added taps added"
