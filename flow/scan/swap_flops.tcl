# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by its scan twin
# The SDFH cells have two more pins than DFFHQN, so odb cannot swap the master in place. A new cell takes the old one's name and nets.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
      lappend others [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, SI left open until stitching"
if {[llength $others]} {
  utl::warn FLW 922 "scan: [llength $others] registers have no scan twin, such as [lindex $others 0]"
}
