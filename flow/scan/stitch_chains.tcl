# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set and_master [$db findMaster AND2x2_ASAP7_75t_R]

# Get or make the net on a port
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 931 "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Get or make the net on an output pin
proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with its tie or buffer
proc drop_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dangling $input
  }
}

# Collect placed scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set total [llength $flops]
if {$total == 0} {
  utl::error FLW 932 "scan: no scan flops"
}
puts "scan: stitching $total flops into $chains chains"

# Split into strips of equal count, west to east
set flops [lsort -integer -index 0 $flops]
set strips {}
for {set i 0} {$i < $chains} {incr i} {
  set first [expr {($i * $total) / $chains}]
  set last [expr {(($i + 1) * $total) / $chains - 1}]
  lappend strips [lrange $flops $first $last]
}

# Order one half of a strip in bands
# Bands of 2 um run alternately east and west, so a chain snakes through its half.
proc order_half {members north band_height} {
  set bands [dict create]
  foreach flop $members {
    dict lappend bands [expr {[lindex $flop 1] / $band_height}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set east 1
  foreach key $keys {
    set band [lsort -integer -index 0 [dict get $bands $key]]
    if {!$east} {
      set band [lreverse $band]
    }
    lappend ordered {*}$band
    set east [expr {!$east}]
  }
  return $ordered
}

# Build each chain
set test_net [port_net test_mode]
set map {}
set longest 0
for {set i 0} {$i < $chains} {incr i} {
  set strip [lindex $strips $i]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set band_height [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
  set order [concat [order_half $west 1 $band_height] [order_half $east 0 $band_height]]
  set length [llength $order]
  if {$length >= $max_length} {
    utl::error FLW 933 "scan: chain $i holds $length flops"
  }
  set longest [expr {max($longest, $length)}]

  # Link scan_in to the first flop and each flop to the next
  set previous [port_net "scan_in\[$i\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # Gate the chain end with test_mode
  # scan_out stays low unless test_mode is 1, so the tie that held the port is replaced by an AND gate.
  set out_port [$block findBTerm "scan_out\[$i\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_dangling $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$i"]
  $out_port connect $out_net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$i"]
  [$gate findITerm A] connect $test_net
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net
  set last_inst [lindex $order end 2]
  lassign [$last_inst getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Record the chain
  # Every SDFH hop goes out through QN, so a chain inverts once per flop.
  set first_name [string map {\\ {}} [[lindex $order 0 2] getName]]
  set last_name [string map {\\ {}} [$last_inst getName]]
  lappend map [list $i "scan_in\[$i\]" "scan_out\[$i\]" $length $first_name $last_name $length [expr {$length % 2 ? "odd" : "even"}]]
}
puts "scan: $chains chains, longest $longest flops"

# Write the scan map
file mkdir [file dirname $::env(SCAN_MAP_FILE)]
set out [open $::env(SCAN_MAP_FILE) w]
puts $out [join {chain scan_in scan_out length first_flop last_flop inversions parity} "\t"]
foreach row $map {
  puts $out [join $row "\t"]
}
close $out
puts "scan: map written to $::env(SCAN_MAP_FILE)"
