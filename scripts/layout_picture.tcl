# Layout picture of a level

foreach name {PICTURE_LEFS PICTURE_DEF PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout_picture: $name is not set"
    exit 1
  }
}

# Read the abstracts and the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and memories without wires
# At the size of a document picture the routing hides the placement.
proc draw {file} {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.22 $file
}

gui::show "draw $::env(PICTURE_PNG)" false
puts "layout_picture: $::env(PICTURE_PNG)"
