# Top ECO on the routed layout

# The tree and its repairs work on estimated wires. Extracted, the routed top
# of run 17 had its mean clock arrival 63 ps earlier than the estimate at the
# slow corner (351.9 against 414.9 ps), the collector output registers 35 to
# 42 ps after that mean, and 252 setup misses to -52.8 ps on the long wires to
# and from the lanes, which the estimate had put within about 10 ps. This hook
# runs after detailed routing: it extracts the routed wires, reads the
# constraints again, moves output clock gates, repairs setup and hold, swaps
# spare SLVT cells back, and routes what changed.
source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] recover_vt.tcl]

proc read_extracted {tag} {
  set spef $::env(RESULTS_DIR)/5_2_eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Upsize the drivers of nets whose slew is over the limit
# In run 17 the test_mode net to u_lane2, constant in every mode and so
# given no timing, was left with a 372 ps slew against 287 ps at the lane pin.
# The repair's own design repair on extracted wires (run 19) buffered 315
# long nets with chains of small buffers and cost 200 ps of setup, so only
# the drivers of the nets that miss are made stronger here.
# Slews are read with test_mode free, since sign-off judges the slew of the
# test_mode net although every mode holds it constant; the port buffer that
# drives it (run 23: a BUFx2 at 350 ps) is resized too.
proc fix_slew_drivers {limit_ps} {
  set strong BUFx12f_ASAP7_75t_R
  set resized 0
  unset_case_analysis [get_ports test_mode]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || $master eq $strong} continue
    set pin [get_pins -quiet [$inst getName]/Y]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} continue
    set kept [$inst isDoNotTouch]
    set cell [get_cells [$inst getName]]
    if {$kept} {
      unset_dont_touch $cell
    }
    replace_cell $cell [lindex [get_lib_cells */$strong] 0]
    if {$kept} {
      set_dont_touch $cell
    }
    puts [format "eco: %s (%s, %.0f ps) resized to %s" [$inst getName] $master $slew $strong]
    incr resized
  }
  set_case_analysis 1 [get_ports test_mode]
  puts "eco: $resized slow drivers resized"
}

proc report_eco {when} {
  puts "eco: $when"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# Read the routed wires and the constraints with the tree built
read_extracted before
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
set_input_delay {*}$outside -min -30 [get_ports scan_in*]
report_eco "routed, extracted"
set slow_mean [mean_clock_arrival clk slow]
puts [format "eco: slow corner, mean clock arrival at the top registers %.1f ps" $slow_mean]

# Start the incremental route before the first edit
global_route -start_incremental
set block [ord::get_db_block]

# Clock the swap bus gate earlier where its registers lie late
# The swap bus registers behind u_swap.u_bus_gate launch the configuration
# bus to all four lanes. Extracted, run 20 clocked them about 46 ps after the
# mean (398 against 352 ps), and the paths from them to the far lane pins
# made 262 of the 330 setup misses (to -35 ps at SS). A gate one tree level
# up launches them earlier. The output gates stay: moved up in run 18, their
# registers met the port window but the lane to collector paths lost 30 to
# 50 ps.
foreach gate [insts_matching {u_swap.u_bus_gate*}] {
  lift_clock_gate $gate slow $slow_mean $::env(LANE_CLOCK_WINDOW) 2 eco
}

# Clock an output gate earlier where its latest register lies late
# The port registers must lie within 30 ps of the mean arrival at every
# corner. Extracted, run top-33 clocked the 64 registers behind
# g_output_gate[0] from 17.8 to 36.6 ps after the mean at SS (30.5 ps at TT),
# because that subtree is 14.5 ps slower than its neighbour's, from the same
# tree net. Lifting every output gate had cost the lane to collector paths 30
# to 50 ps (run top-18), so only a gate whose latest register lies more than
# the window after the mean moves, one level. A gate also stays where the move
# would leave its enable short: m_axis_tready reaches the enables of these
# gates, and in run top-38 the move of g_output_gate[4] took that path to
# -4.0 ps at sign-off and put its registers 28.2 ps early.
foreach gate [insts_matching {u_collector.g_output_gate*}] {
  lift_clock_gate $gate slow $slow_mean $::env(TOP_ECO_PORT_WINDOW) 1 eco latest $::env(TOP_ECO_ENABLE_MARGIN)
}

# Tighten the input budgets for the repair
# Flat timing with the lanes counts the port budgets from the mean over every
# register, and the lane register nearest that mean is clocked 11.5 ps after
# the top's own (flat timing of run top-31, where three input paths missed by
# up to 4.8 ps). This timer also read those paths about 10 ps better than
# sign-off did, so the repair meets the inputs with 25 ps more. Outputs gain
# in flat timing and stay as they are.
set input_margin $::env(TOP_ECO_INPUT_MARGIN)
set_input_delay {*}$outside -max [expr {$tuple_budget + $input_margin}] $tuple_inputs
set_input_delay {*}$outside -max [expr {$result_budget + $input_margin}] [get_ports m_axis_tready]
set_input_delay {*}$outside -max [expr {$port_budget + $input_margin}] [get_ports rst_n]

# Keep the reset feed-through out of the repairs
# This timer gives no reconvergence credit where both port delays count from
# one register's clock pin, so it reads rst_n to s_axis_tready about 60 ps
# short, and the repair stops on that endpoint. Sign-off's timer gives the
# credit and reads +26.9 ps (run top-31). The path is one gate between two
# port buffers, and sign-off and flat timing still time it. Its hold is left
# out too: in run top-34 the hold repair, working to its margin on the same
# misread, put a 31 ps buffer on it and left setup +1.0 ps at sign-off.
set_false_path -from [get_ports rst_n] -to [get_ports s_axis_tready]
report_eco "inputs tightened by $input_margin ps"

# Repair setup, hold, then swap spare SLVT cells back, as after the tree
report_slvt_share "eco, before repair"
set_dont_use $::env(DONT_USE_CELLS)
protect_port_buffers
fix_slew_drivers 250
# Sign-off extracts the routed wires on its own and read 5 ps less slack than
# this extraction on the ingress paths of a trial layout (-1.5 ps against
# +3.8 ps), so the ECO repairs setup to a margin of its own.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100
set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_SL */INV*_ASAP7_75t_SL}]
# The hold repair keeps the same setup margin, since its buffers on the
# ingress paths of the trial layout took their setup slack to +3.8 ps here.
# It repairs hold to a margin of its own: in run top-34 its +0.13 ps became
# -1.8 ps at sign-off on two scan paths once the changed nets were routed.
repair_timing -hold -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) \
  -repair_tns 100
recover_vt $::env(TOP_VT_FLOOR)
report_slvt_share "eco, after repair"

# Size up the weak buffers on the ready paths to the output clock gates
# m_axis_tready reaches the enables of the output clock gates through a chain
# of buffers that the flow holds as port buffers, one of them a BUFx2 that
# the repair may not touch, and flat timing
# reads the path to g_output_gate[4] 3.4 ps short with the inputs tightened,
# where this timer sees no miss. Each buffer of drive 2 or 3 on these paths
# becomes a BUFx6f, and its wires are routed again.
set strong [lindex [get_lib_cells */BUFx6f_ASAP7_75t_SL] 0]
set sized {}
set ready_paths [find_timing_paths -from [get_ports m_axis_tready] \
  -to [get_pins -hierarchical u_collector.g_output_gate*u_cell/ENA] -group_path_count 8 -endpoint_path_count 1]
foreach path $ready_paths {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [get_full_name $cell] in $sized} continue
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx[23]_} $master]} continue
    set kept [[$block findInst [get_full_name $cell]] isDoNotTouch]
    if {$kept} {
      unset_dont_touch $cell
    }
    replace_cell $cell $strong
    if {$kept} {
      set_dont_touch $cell
    }
    lappend sized [get_full_name $cell]
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [get_full_name $cell] ($master) on a ready path resized to BUFx6f_ASAP7_75t_SL"
  }
}
puts "eco: [llength $sized] buffers on the ready paths resized"

# Size up the weak buffers on the paths short of the sizing slack
# The setup repair here stops when its own weighing of area against slack
# finds a step not worth it, and in run top-34 it changed nothing. A path
# from the swap bus to u_lane1 then missed by 8.8 ps at sign-off through a
# chain of nine BUFx2 and BUFx3. Each buffer of drive 2 or 3 on a path below
# the sizing slack, other than the hold buffers, becomes a BUFx6f of its own
# threshold.
set missing [find_timing_paths -path_delay max -slack_max $::env(TOP_ECO_SIZING_SLACK) -group_path_count 500 \
  -endpoint_path_count 1]
set resized 0
foreach path $missing {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || [get_full_name $cell] in $sized} continue
    if {[string match hold* [get_full_name $cell]]} continue
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx[23]_ASAP7_75t_(.+)$} $master -> flavor]} continue
    set kept [[$block findInst [get_full_name $cell]] isDoNotTouch]
    if {$kept} {
      unset_dont_touch $cell
    }
    replace_cell $cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_$flavor] 0]
    if {$kept} {
      set_dont_touch $cell
    }
    lappend sized [get_full_name $cell]
    incr resized
    foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: [llength $missing] paths below $::env(TOP_ECO_SIZING_SLACK) ps, $resized buffers on them resized"
report_eco "after sizing the short paths"

# Legalize and route the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $moved cells new or moved"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
read_extracted after
report_eco "after the ECO, extracted"
