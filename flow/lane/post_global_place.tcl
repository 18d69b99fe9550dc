# Lane after global placement

# Stitch chains by location
source $::env(SCAN_STITCH_TCL)

# Buffer the chain ends at their ports
# The flow buffered the ports before stitching, while scan_out was still tied low, so the AND gate at each chain end would drive its port directly.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(LANE_PORT_BUFFER)]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set port_net [$port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 951 "scan: nothing drives [$port getName]"
  }
  set gate_net [odb::dbNet_create $block "[$port_net getName]_gate"]
  $driver disconnect
  $driver connect $gate_net
  set buffer [odb::dbInst_create $block $buffer_master "[$port_net getName]_buffer"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMax]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "scan: $buffered chain ends buffered at their ports"
