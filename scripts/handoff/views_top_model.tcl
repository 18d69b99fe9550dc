# Top timing view of one corner

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_LIB_DIR VIEWS_LANE_LIB VIEWS_SPEF VIEWS_SDC VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_top_model: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(VIEWS_CORNER)
set lib_dir $::env(VIEWS_LIB_DIR)
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_LANE_LIB) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $file]} {
    puts "views_top_model: FAIL cannot read $file"
    exit 1
  }
}

# Read the routed top
read_db $::env(VIEWS_ODB)
puts "views_top_model: read $::env(VIEWS_ODB)"

# Read the cells, memories and lane view of the corner
# Only this corner is loaded, because with several corners every view takes the slow clock-to-output.
source [file dirname [info script]]/views_libraries.tcl
read_corner_libraries $lib_dir $corner
read_liberty $::env(VIEWS_LANE_LIB)

# Read the sign-off parasitics
read_spef $::env(VIEWS_SPEF)

# Read the constraints without drivers
# Each arc then starts at the bare clk pin. The flow's mode keeps the clock-to-scan_out arcs, as in the lane's views.
set ::sdc_mode flow
set ::sdc_drivers 0
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts [format "views_top_model: %s mean clock arrival %.2f ps" $corner [mean_clock_arrival clk]]

# Write the timing view
write_timing_model -library_name spf_top_$corner -cell_name spf_top $::env(VIEWS_OUT)
puts "views_top_model: wrote $::env(VIEWS_OUT)"
