# Static drop of the top with the lanes' current taken over their pins
#
# The sign-off drop analysis of the top takes each lane's current at the
# middle of each of its M6 supply pin shapes, which run 249 um across the
# lane, so that in its solution the whole lane current (about 145 mA) flows
# along the 0.288 um shapes to those points. In the lane the same shapes are
# the supply of its own grid, its cells draw current all along them, and the
# lane's own run counts the drop from them inward. This check solves the same
# grid with the router's own drop analysis, which spreads a block's current
# over the nodes where the top's vias meet its pins, with the same sheet and
# via resistances and the same bump pins as sources.
#
# Powers: each lane draws the power of the lane's own sign-off run, each
# staging memory an equal share of the rest of the top run's macro power, and
# the standard cells the rest of the top's power in proportion to their area.
#
# Settings (environment): DROP_TECH_LEF, DROP_LEFS (cells and memories),
# DROP_LANE_LEF, DROP_DEF, DROP_WORK, DROP_RC (the platform's wire
# resistances), DROP_LIMIT_PCT, DROP_VOLTS, DROP_TOP_POWER_MW,
# DROP_TOP_MACRO_POWER_MW, DROP_LANE_POWER_MW.

proc fail {message} {
  puts "lane_pin_drop: FAIL $message"
  exit 1
}

foreach name {DROP_TECH_LEF DROP_LEFS DROP_LANE_LEF DROP_DEF DROP_WORK DROP_RC DROP_LIMIT_PCT DROP_VOLTS
              DROP_TOP_POWER_MW DROP_TOP_MACRO_POWER_MW DROP_LANE_POWER_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set volts $::env(DROP_VOLTS)
file mkdir $::env(DROP_WORK)

# Read the layout
read_lef $::env(DROP_TECH_LEF)
foreach lef $::env(DROP_LEFS) {
  read_lef $lef
}
read_lef $::env(DROP_LANE_LEF)
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give the layers their resistance
# The platform gives wire resistance per micron (in kilo-ohms) for M1 to M7
# and per cut for V1 to V8; a layer's sheet resistance is that times its
# minimum width. M8 and M9, which the platform leaves without, take M7's.
set rc_file [open $::env(DROP_RC)]
set rc_text [read $rc_file]
close $rc_file
set sheet {}
foreach {-> kind name value} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "$name of $::env(DROP_RC) is no layer of the technology"
  }
  if {$kind eq "layer"} {
    set ohms [expr {$value * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    dict set sheet $name $ohms
  } else {
    set ohms [expr {$value * 1000.0}]
  }
  $layer setResistance $ohms
}
if {![dict exists $sheet M7]} {
  fail "no resistance of M7 in $::env(DROP_RC)"
}
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}
foreach layer [$tech getLayers] {
  puts [format "lane_pin_drop: %s %.3f ohm" [$layer getName] [$layer getResistance]]
}

# Share out the power
set lane_watts [expr {$::env(DROP_LANE_POWER_MW) / 1000.0}]
set lanes {}
set memories {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "spf_lane"} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    lappend cells [list $inst $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $lanes] != 4} {
  fail "expected 4 lanes in the layout, found [llength $lanes]"
}
set memory_watts [expr {($::env(DROP_TOP_MACRO_POWER_MW) / 1000.0 - 4 * $lane_watts) / [llength $memories]}]
set cell_watts [expr {($::env(DROP_TOP_POWER_MW) - $::env(DROP_TOP_MACRO_POWER_MW)) / 1000.0}]
if {$memory_watts < 0 || $cell_watts < 0 || $cell_area <= 0} {
  fail "the powers do not add up (memory $memory_watts W, cells $cell_watts W)"
}
foreach inst $lanes {
  set_pdnsim_inst_power -inst [$inst getName] -power $lane_watts
}
foreach inst $memories {
  set_pdnsim_inst_power -inst [$inst getName] -power $memory_watts
}
foreach pair $cells {
  lassign $pair inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_watts * $area / $cell_area}]
}
puts [format "lane_pin_drop: 4 lanes at %.1f mW, %d memories at %.2f mW, %d cells sharing %.1f mW" \
  [expr {$lane_watts * 1000}] [llength $memories] [expr {$memory_watts * 1000}] [llength $cells] [expr {$cell_watts * 1000}]]

# Solve each supply net from its bump pins
set worst 0.0
foreach {net_name supply} [list VDD $volts VSS 0.0] {
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
  set file [file join $::env(DROP_WORK) $net_name.voltage.csv]
  set currents [file join $::env(DROP_WORK) $net_name.current.csv]
  set code [catch {with_output_to_variable report {
    analyze_power_grid -net $net_name -voltage_file $file -enable_em -em_outfile $currents
  }} message]
  puts $report
  if {$code} {
    fail "analysis of $net_name stopped: $message"
  }
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s+V} $report -> drop]} {
    fail "no worst-case drop in the analysis of $net_name"
  }
  set pct [expr {100.0 * abs($drop) / $volts}]
  puts [format "lane_pin_drop: %s worst drop %.2f mV, %.2f%%" $net_name [expr {abs($drop) * 1000}] $pct]
  set worst [expr {max($worst, $pct)}]
}
if {$worst > $::env(DROP_LIMIT_PCT)} {
  puts [format "lane_pin_drop: FAIL worst drop %.2f%%, limit %s%%" $worst $::env(DROP_LIMIT_PCT)]
  exit 1
}
puts [format "lane_pin_drop: pass, worst drop %.2f%%, limit %s%%" $worst $::env(DROP_LIMIT_PCT)]
exit 0
