# Top floorplan geometry

set lane_margin 5.0
set lane_channel 10.0
set aspect_ratio 1.40
set core_inset 1.08
set row_height 0.27
set site_width 0.054

# Lane origins sit on a common multiple of the site width and the M5 pitch,
# so that every lane pin lands on a routing track in all four places.
set lane_x_grid 0.432

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Read the lane outline from its abstract
set lef_file [open $::env(LANE_LEF)]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {MACRO\s+spf_lane\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> lane_width lane_height]} {
  error "no spf_lane outline in $::env(LANE_LEF)"
}

# Place lanes west and east, south and north of the spine
set lane_west_x [expr {ceil($lane_margin / $lane_x_grid - 1e-6) * $lane_x_grid}]
set lane_east_x [snap_down [expr {$lane_west_x + $lane_width + $lane_channel}] $lane_x_grid]
set lane_south_y [expr {ceil($lane_margin / $row_height - 1e-6) * $row_height}]
set spine_bottom [expr {ceil(($lane_south_y + $lane_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {ceil(($lane_east_x + $lane_width + $lane_margin) / $lane_x_grid - 1e-6) * $lane_x_grid}]

# Size the spine for the aspect ratio
# The spine takes whatever height the ratio leaves above the lanes, in whole
# rows, which also gives the band under the lane pins room beside the staging macros.
set spine_height [expr {$die_width / $aspect_ratio - $spine_bottom - $lane_height - $lane_margin}]
set spine_top [expr {$spine_bottom + [snap_near $spine_height $row_height]}]
set lane_north_y $spine_top

# Size the die around the lanes
set die_height [expr {ceil(($lane_north_y + $lane_height + $lane_margin) / $row_height - 1e-6) * $row_height}]
set channel_center [expr {($lane_west_x + $lane_width + $lane_east_x) / 2.0}]
set spine_center [expr {($spine_bottom + $spine_top) / 2.0}]

# Lane places: instance, x, y, orientation
set lane_places [list \
  u_lane0 $lane_west_x $lane_north_y R0 \
  u_lane1 $lane_east_x $lane_north_y R0 \
  u_lane2 $lane_west_x $lane_south_y MX \
  u_lane3 $lane_east_x $lane_south_y MX]

# Print the areas for make
if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  switch [lindex $argv 0] {
    die {puts [format "0 0 %.3f %.3f" $die_width $die_height]}
    core {
      puts [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
        [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
    }
  }
}
