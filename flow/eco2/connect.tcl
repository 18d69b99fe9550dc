# Connect the spares of a metal-only change

read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Move a pin onto a net of the change
proc eco_connect {instance pin name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $instance/$pin"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  # Spares are kept from the optimizers, and are theirs again once connected
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Make the connections
source $::env(ECO_CONNECT)

# Take the wires off every changed net
set changed 0
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
close $handle
puts "eco: $changed nets unrouted"

if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
write_def $::env(ECO_DEF)
