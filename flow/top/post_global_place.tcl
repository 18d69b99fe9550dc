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
