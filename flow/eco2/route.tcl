# Route the changed nets of a metal-only change with every other wire held

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  dict set changed $name 1
}
close $handle

# Hold every other net
# Each held net becomes special, with its wires and vias as fixed special
# shapes, so that the router treats them as obstacles and routes only the
# changed nets. The router moves neighbours of a routed net otherwise.
set held 0
set shapes 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held as $shapes fixed shapes, [dict size $changed] nets to route"

# Keep the changed nets out of the places that an earlier round left in violation
set blocked 0
if {[file exists $::env(ECO_BLOCKAGES)]} {
  set handle [open $::env(ECO_BLOCKAGES)]
  set units [$block getDbUnitsPerMicron]
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    incr blocked
  }
  close $handle
}
puts "eco: $blocked blockages from earlier rounds"

# Route the changed nets
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
write_def $::env(ECO_ROUTED)
