# Lane before detailed routing

# Keep signal cuts away from the rail vias
# The deck wants 30 nm corner to corner between V1 cuts whose M2 has no end-cap,
# and the technology LEF gives the router 18 nm only. Signal V1 on the M2 track
# beside a rail then stopped 28 nm from the outer cut of the rail's via array under
# each M5 strap. A V1 blockage 30 nm wider than each array keeps them clear, and
# the hook after routing removes it again.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V1]
set margin [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      odb::dbObstruction_create $block $cut_layer \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
      incr count
    }
  }
}
puts "route: V1 blockages around $count rail via arrays"
