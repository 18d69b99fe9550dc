# Functional ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
set block [ord::get_db_block]

proc read_extracted {tag} {
  set spef $::env(RESULTS_DIR)/6_0_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco {when} {
  puts "eco: $when"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

proc clear_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Read the routed wires and the functional constraints with the tree built
# The change is on functional paths only, and sign-off times the test modes
# of the result.
read_extracted before
set ::clock_tree_built 1
set sdc_mode func
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_eco "frozen top, extracted"

# Note where every cell stands
set frozen_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set frozen_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Take out the filler cells and start the incremental route
remove_fillers
global_route -start_incremental

# Apply the edits of the changed cones
set added {}
set touched {}
proc eco_add_instance {name master_name} {
  global block added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  odb::dbInst_create $block $master $name
  lappend added $name
}
proc eco_add_net {name} {
  global block touched
  odb::dbNet_create $block $name
  lappend touched $name
}
proc eco_connect {inst_name pin net_name} {
  global block touched
  set net [$block findNet $net_name]
  [[$block findInst $inst_name] findITerm $pin] connect $net
  lappend touched $net_name
}
proc eco_reconnect {inst_name pin net_name} {
  global block touched
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend touched $net_name
}
proc eco_remove_instance {inst_name} {
  global block touched
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
proc eco_remove_net {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} return
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco: net $net_name still has pins"
  }
  clear_wire $net
  odb::dbNet_destroy $net
}
source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $added] cells added"

# Place each new cell at the middle of the frozen cells that it feeds
# A cone is placed beside the registers that it ends in, so that the long
# wires are the ones from its sources, which launch at the clock edge and
# which the repair below can buffer.
foreach name $added {
  set inst [$block findInst $name]
  set visited [dict create $name 1]
  set queue [list $inst]
  set xs {}
  set ys {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set neighbour [$load getInst]
        set neighbour_name [$neighbour getName]
        if {[dict exists $visited $neighbour_name]} continue
        dict set visited $neighbour_name 1
        if {[lsearch -exact $added $neighbour_name] >= 0} {
          lappend queue $neighbour
        } else {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: $name feeds no frozen cell"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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

# Count the cells that moved
proc count_moved {} {
  global block frozen_places
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_places $name]} continue
    if {[lindex [dict get $frozen_places $name] 0] ne [$inst getLocation]} {
      puts "eco: $name moved"
      incr moved
    }
  }
  return $moved
}
set moved [count_moved]
puts "eco: $moved frozen cells moved"
if {$moved > 0} {
  error "eco: $moved cells of the frozen top moved"
}

# Clear the wires of every net whose pins changed, and route them
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  clear_wire $net
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Repair the new paths on the routed wires
# Every cell of the frozen top is kept as it is, so the repair sizes the new
# cells and buffers the nets that they drive or load.
read_extracted routed
report_eco "change routed, extracted"
# Lock them too, since the repair's own legalizing moves unlocked neighbours
# aside to make room for its buffers.
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set open_nets {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_SETTINGS)
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_cell_moves -skip_last_gasp
puts "eco: [count_moved] frozen cells moved after the first setup repair"
repair_design
puts "eco: [count_moved] frozen cells moved after the design repair"
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_cell_moves -skip_last_gasp
repair_timing -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -skip_cell_moves
puts "eco: [count_moved] frozen cells moved after the hold repair"

# Swap the threshold of the cells on the changed paths still short
# A swap to SLVT keeps a cell's footprint and place, so nothing moves, and
# the frozen paths that now end in a new gate get back what that gate costs.
# Flip-flops and the clock tree keep theirs.
report_eco "before the threshold swaps"
set eco_nets {}
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    lappend eco_nets $name
  }
}
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  set short_paths [find_timing_paths -path_delay max -through [get_nets $eco_nets] -slack_max 0 \
    -group_path_count 200 -endpoint_path_count 1]
  set count 0
  foreach path $short_paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {![regexp {^([A-Z][A-Za-z0-9]*)_ASAP7_75t_(L|R)$} $master -> base flavor]} continue
      if {[regexp {^(DFF|SDF|ICG)} $base] || [string match clkbuf* [get_full_name $cell]]} continue
      set inst [$block findInst [get_full_name $cell]]
      $inst setDoNotTouch 0
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      $inst setDoNotTouch 1
      lappend swapped [get_full_name $cell]
      incr count
    }
  }
  puts "eco: round $round, [llength $short_paths] changed paths short, $count cells swapped to SLVT"
  if {$count == 0} break
}
puts "eco: [count_moved] frozen cells moved after the threshold swaps"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_places [$inst getName]]} {
    continue
  } elseif {[lsearch -exact $added [$inst getName]] < 0 && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repaired [$inst getName]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco: [llength $repaired] cells added by the repair"

# Legalize and route what the repair changed
foreach inst [$block getInsts] {
  if {[lsearch -exact $repaired [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $added [$inst getName]] < 0} {
    set name [$inst getName]
    if {[dict exists $frozen_places $name] && [lindex [dict get $frozen_places $name] 1] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $added $name] >= 0 && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name [concat $added $repaired] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[clear_wire $net]} {
      lappend touched [$net getName]
    }
  }
}
lappend added {*}$repaired
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_repair_drc.rpt -verbose 1

# Count what changed in the frozen cells
set moved [count_moved]
set resized 0
set removed 0
dict for {name place} $frozen_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [lindex $place 2]} {
    puts "eco: $name resized from [lindex $place 2] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts "eco: frozen cells moved $moved, resized $resized, removed $removed; cells added [llength $added]"
if {$moved > 0} {
  error "eco: $moved cells of the frozen top moved"
}

# Fill the rows again and report the timing of the routed change
filler_placement $::env(FILL_CELLS)
global_connect
read_extracted after
report_eco "after the ECO, extracted"
report_checks -path_delay max -fields {slew cap fanout}
set changed_nets [get_nets -quiet [lsort -unique $touched]]
report_checks -path_delay max -through $changed_nets -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -through $changed_nets -group_path_count 5

write_db $::env(RESULTS_DIR)/6_1_fill.odb
