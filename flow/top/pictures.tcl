# Top layout pictures

set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "3_6_place_repair_timing"}]
set pictures $::env(TOP_BUILD)

# Read the abstracts and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(LANE_VIEWS)/spf_lane.lef
set def_file $::env(TOP_RESULTS)/$stage.odb.def
if {![file exists $def_file]} {
  set def_file $::env(TOP_RESULTS)/$stage.def
}
read_def $def_file

# Route the placed layout globally for the congestion map
# The DEF carries no route guides, so the map comes from a global route of its own.
set congestion [expr {$stage in {3_place 3_6_place_repair_timing 4_cts 5_1_grt}}]
if {$congestion} {
  set_routing_layers -signal M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 10 -allow_congestion
}

proc draw_layout {file} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $file
}

proc draw_congestion {file} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild

  # Frame the spine, which the rows span
  set low 1e9
  set high -1e9
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  save_image -resolution 0.1 -area [list 0 [expr {$low - 5}] $width [expr {$high + 5}]] $file
}

# Draw the die, and the congestion once placed
set script "draw_layout $pictures/${stage}_layout.png"
if {$congestion} {
  append script "; draw_congestion $pictures/${stage}_congestion.png"
}
gui::show $script false
puts "pictures: $pictures/${stage}_layout.png"
