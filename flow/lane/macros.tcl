# Lane macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set slice $::env(LANE_SLICE_WIDTH)
set channel $::env(LANE_CHANNEL_WIDTH)
set accept_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]

# Snap a macro's lower edge to the pin grid
# Macro pins sit 0.060 um above a multiple of 0.048 um, so an origin on that multiple puts every M4 pin on a track.
proc pin_grid_floor {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

# Find the matrix macros of each column
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {g_column\\?\[(\d+)\\?\]\.u_column\.u_(accept|edge)_ram\.u_macro$} $name -> column kind]} {
    continue
  }
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set slice_x [expr {$core_x + $column * $slice}]

  # Mirror the accept macro so its pins face the channel
  if {$kind eq "accept" && $master eq "fakeram_256x64"} {
    set x $slice_x
    set orientation MY
  } elseif {$kind eq "edge" && $master eq "fakeram_256x128"} {
    set x [expr {$slice_x + $accept_width + $channel}]
    set orientation R0
  } else {
    utl::error FLW 911 "macros: $name is a $master"
  }
  set y [pin_grid_floor [expr {$core_top - $height}]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
  puts [format "macros: %-45s %-16s %s at %.3f %.3f" $name $master $orientation $x $y]
}
if {$placed != 12} {
  utl::error FLW 912 "macros: placed $placed of 12 matrix macros"
}

# Keep the placer off the foot of the edge macros
# The read pins of each edge macro start at its lower west corner, where the cfg_edge wires also turn into the channel. Global routing overflowed there by a track with cells packed up to the halo, and along the lower edge when only the corner was kept free.
set foot_blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set reach [expr {int(4.0 * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [$box xMax] [expr {[$box yMin] + $reach}]]
  $blockage setSoft
  incr foot_blockages
}
puts "macros: $foot_blockages soft blockages at edge macro feet"
