# Lane and staging macro placement

source [file join [file dirname [info script]] geometry.tcl]

proc find_instance {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-45s %-8s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Place the four lanes
foreach {name x y orientation} $lane_places {
  place_fixed [find_instance spf_lane "^${name}\$"] $x $y $orientation
}

# Staging columns follow the lane columns above and below them. Accept
# macros are mirrored so that both macros of a column face a shared pin
# channel, as inside the lane.
set column_width [expr {$lane_width / 6.0}]
set accept_master [[ord::get_db] findMaster fakeram_256x64]
set edge_master [[ord::get_db] findMaster fakeram_256x128]
set bounds_master [[ord::get_db] findMaster fakeram7_64x256]
set macro_width [ord::dbu_to_microns [$accept_master getWidth]]
set pin_channel [expr {$column_width - 2 * $macro_width - 0.1}]

for {set column 0} {$column < 6} {incr column} {
  if {$column < 3} {
    set slice_x [expr {$lane_west_x + $column * $column_width}]
  } else {
    set slice_x [expr {$lane_east_x + $column * $column_width}]
  }
  set accept [find_instance fakeram_256x64 "g_column\\W*$column\\W*u_accept_ram"]
  set edge [find_instance fakeram_256x128 "g_column\\W*$column\\W*u_edge_ram"]
  set accept_x [snap_near [expr {$slice_x + 0.05}] $site_width]
  set edge_x [snap_near [expr {$accept_x + $macro_width + $pin_channel}] $site_width]
  set accept_y [snap_near [expr {$spine_center - [ord::dbu_to_microns [$accept_master getHeight]] / 2.0}] 0.048]
  set edge_y [snap_near [expr {$spine_center - [ord::dbu_to_microns [$edge_master getHeight]] / 2.0}] 0.048]
  place_fixed $accept $accept_x $accept_y MY
  place_fixed $edge $edge_x $edge_y R0
}

# The bounds macro stands under column 3 of the west lanes, pins east
# towards the middle of the spine, which stays free of macros.
set bounds [find_instance fakeram7_64x256 {u_bounds_ram}]
set bounds_width [ord::dbu_to_microns [$bounds_master getWidth]]
set bounds_height [ord::dbu_to_microns [$bounds_master getHeight]]
set bounds_x [snap_near [expr {$lane_west_x + 3.5 * $column_width - $bounds_width / 2.0}] $site_width]
set bounds_y [snap_near [expr {$spine_center - $bounds_height / 2.0}] 0.048]
place_fixed $bounds $bounds_x $bounds_y MY
