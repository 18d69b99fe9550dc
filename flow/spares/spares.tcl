# Spare cells in a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc read_extracted {tag} {
  set spef $::env(RESULTS_DIR)/6_0_spares_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_spares {when} {
  puts "spares: $when"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# Time the start layout
read_extracted before
set ::clock_tree_built 1
set sdc_mode func
source $::env(SPARE_SDC)
set_propagated_clock [all_clocks]
report_spares "start layout, extracted"

# Note where every cell stands
set frozen_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set frozen_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set frozen_nets [llength [$block getNets]]

# Read the plan
set plan {}
set handle [open $::env(SPARE_PLAN)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "name\t*" $line]} continue
  lappend plan [split $line "\t"]
}
close $handle
puts "spares: [llength $plan] cells planned"

# Take out the filler cells and start the incremental route
remove_fillers
global_route -start_incremental

# Create each cluster's cells and its tie net
# Every input of a spare, the flip-flops' clock included, hangs on the
# cluster's low tie cell. The high tie cell is left free as a constant for the
# change that uses the cluster.
set spares {}
set tie_nets {}
set cluster_cells {}
foreach entry $plan {
  lassign $entry name cell cluster kind x y
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend spares $name
  set is_spare($name) 1
  dict lappend cluster_cells $cluster [list $inst $kind $x $y]
}
dict for {cluster members} $cluster_cells {
  set low_net [odb::dbNet_create $block spare_${cluster}_low]
  $low_net setSigType SIGNAL
  lappend tie_nets [$low_net getName]
  foreach member $members {
    lassign $member inst kind
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low_net
      } elseif {$kind ni {tielo tiehi} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      }
    }
  }
}
global_connect
puts "spares: [llength $spares] cells and [llength $tie_nets] tie nets added"

# Put a cluster whose site lies in a fence into the fence's group
# Only members may stand inside a fence, so the legalizer would otherwise
# carry the cluster out of it, away from the registers that it serves.
set fenced 0
dict for {cluster members} $cluster_cells {
  lassign [lindex $members 0] first kind x y
  set site_x [expr {int($x * 1000)}]
  set site_y [expr {int($y * 1000)}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$site_x >= [$box xMin] && $site_x <= [$box xMax] && $site_y >= [$box yMin] && $site_y <= [$box yMax]} {
        foreach member $members {
          $group addInst [lindex $member 0]
        }
        puts "spares: cluster $cluster joins the group [$group getName]"
        incr fenced
      }
    }
  }
}
puts "spares: $fenced clusters in fences"

# Place each cluster in a block around its site
# The cells start side by side in three rows about the site, and the
# legalizer then takes them to the nearest free sites with every other cell
# locked.
set row_height 270
dict for {cluster members} $cluster_cells {
  set widths 0
  foreach member $members {
    incr widths [[[lindex $member 0] getMaster] getWidth]
  }
  set span [expr {$widths / 3}]
  set offset 0
  set row -1
  foreach member $members {
    lassign $member inst kind x y
    set width [[$inst getMaster] getWidth]
    if {$offset + $width > $span + 2000 || $row < 0} {
      set offset 0
      incr row
    }
    $inst setLocation [expr {int($x * 1000) - $span / 2 + $offset}] [expr {int($y * 1000) - 135 + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset $width
  }
}
foreach inst [$block getInsts] {
  if {![info exists is_spare([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_places $name] && [lindex [dict get $frozen_places $name] 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the cells that moved and how far the spares went
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_places $name]} continue
  if {[lindex [dict get $frozen_places $name] 0] ne [$inst getLocation]} {
    puts "spares: $name moved"
    incr moved
  }
}
puts "spares: $moved cells of the start layout moved"
if {$moved > 0} {
  error "spares: $moved cells of the start layout moved"
}
set farthest 0
dict for {cluster members} $cluster_cells {
  set cluster_farthest 0
  foreach member $members {
    lassign $member inst kind x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
    set cluster_farthest [expr {max($cluster_farthest, $distance)}]
  }
  if {$cluster_farthest > 10} {
    puts [format "spares: cluster %s has a spare %.2f um from its site" $cluster $cluster_farthest]
  }
  set farthest [expr {max($farthest, $cluster_farthest)}]
}
puts [format "spares: farthest spare %.2f um from its cluster site" $farthest]

# Keep the spares for a metal-only change
foreach name $spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
}

# Route the tie nets on the level's tie layers
# Only the new nets are open, so the incremental route touches nothing else.
# The lane's tie nets stay on M2 and M3. The top's take up to M7 where the
# router needs it, and 304 of them reach M4, so a change that cuts a tie at
# the top rewrites the layers that its tie net uses.
set_routing_layers -signal $::env(SPARE_TIE_LAYERS)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_spares_drc.rpt -verbose 1
foreach name $tie_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "spares: $name has no wire"
  }
}
puts "spares: [llength $tie_nets] tie nets routed"

# Fill the rows again and time the result
filler_placement $::env(FILL_CELLS)
global_connect
read_extracted after
report_spares "with the spares, extracted"
puts "spares: [llength $spares] spare cells, [llength $tie_nets] tie nets, $moved cells moved"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
