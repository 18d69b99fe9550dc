# Top abstract

foreach name {VIEWS_ODB VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_top_abstract: FAIL $name is not set"
    exit 1
  }
}

# Read the routed top
read_db $::env(VIEWS_ODB)
puts "views_top_abstract: read $::env(VIEWS_ODB)"

# Write the abstract
# Every layer that the top uses is blocked over the whole outline, so the chip wires reach only its pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)
puts "views_top_abstract: wrote $::env(VIEWS_OUT)"
