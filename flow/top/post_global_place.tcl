# Top after global placement

# Stitch the top chains by location
source $::env(SCAN_STITCH_TCL)

# Place the scan ports again, now that each has its chain end
# The pin placer saw these ports without loads before stitching and spread
# them along the south edge at random.
set block [ord::get_db_block]
set held {}
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [string match {scan_*} [$bterm getName]]} {
    continue
  }
  if {[$pin getPlacementStatus] eq "PLACED"} {
    $pin setPlacementStatus LOCKED
    lappend held $pin
  }
}
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}[env_var_or_empty PLACE_PINS_ARGS]
foreach pin $held {
  $pin setPlacementStatus PLACED
}

# Buffer the chain ends at their ports
# The flow buffered the ports before stitching, while scan_out was still tied
# low, and the stitched AND gate of a chain end can then drive its port directly.
set buffered 0
foreach port [get_ports scan_out*] {
  set net [get_nets -of_objects $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net $net -buffer_name scan_out_buffer -net_name scan_out_gate
  incr buffered
}
set_dont_touch [get_cells -quiet scan_out_buffer*]
puts "scan: $buffered chain ends buffered at their ports"
