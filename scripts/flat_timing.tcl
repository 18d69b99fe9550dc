# Flat timing across the top and its four lanes

# Read the settings
foreach name {FLAT_TOP FLAT_LANE FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lib_dir $::env(FLAT_LIB_DIR)
set top_netlist $::env(FLAT_TOP)/layout/final.v
set lane_netlist $::env(FLAT_LANE)/layout/final.v
set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set lane_spef $::env(FLAT_LANE)/parasitics/$corner.spef
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    puts "flat_timing: FAIL cannot read $file"
    exit 1
  }
}
puts "flat_timing: mode $mode, corner $corner"

# Read the cells and memories of the corner
set date_of_kind {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  foreach {kind date} $date_of_kind {
    set base $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib
    if {[file exists $base]} {
      read_liberty $base
    } else {
      read_liberty $base.gz
    }
  }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$memory.lib
}

# Link both levels
read_verilog $lane_netlist
read_verilog $top_netlist
link_design spf_top

# Annotate every lane placement and the top
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $lane_spef
}
read_spef $top_spef

# Apply the top constraints of the mode
set sdc_mode $mode
set clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
puts [format "flat_timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $setup_total $hold]
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL $mode $corner"
  exit 1
}
puts "flat_timing: pass $mode $corner"
exit 0
