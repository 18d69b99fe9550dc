# Rows and taps

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Keep rows in the spine only. Rows beside a lane would be 5 or 10 um long,
# too short for a tap, so the edge margins and the channel get no cells.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [ord::dbu_to_microns [$box yMin]]
  set row_high [ord::dbu_to_microns [$box yMax]]
  if {$row_low < $spine_bottom - 1e-3 || $row_high > $spine_top + 1e-3} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows outside the spine, [llength [$block getRows]] left"

# Cut rows at the staging macros and add taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
