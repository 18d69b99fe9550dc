# Lane abstract and timing view

set results $::env(LANE_RESULTS)
set views $::env(LANE_VIEWS)
set stage $::env(LANE_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the saved stage
read_db $results/$stage.odb
puts "abstract: read $stage"

# Write the abstract
# Every layer that the lane uses is blocked over the whole outline, so the top routes over the lane on M7 only.
write_abstract_lef -bloat_occupied_layers $views/spf_lane.lef
puts "abstract: wrote $views/spf_lane.lef"

if {![info exists ::env(LANE_CORNER)]} {
  exit
}

# Read one corner
# A view is written from one corner a session, because with several corners loaded every view takes the slow clock-to-output.
set corner_tag [dict get {slow SS typical TT fast FF} $::env(LANE_CORNER)]
foreach flavor {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavor}_${corner_tag}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read the extracted wires of a routed lane
source $platform/setRC.tcl
set routed [info exists ::env(LANE_SPEF)]
if {$routed} {
  read_spef $::env(LANE_SPEF)
}

# Read the flow's constraints without drivers
# A driving cell on clk would be counted into every arc of the view. Behind a built tree the port budgets count from the mean clock arrival.
# The flow's mode holds test_mode at 1, so the chain ends keep their arcs from the clock to scan_out, which the top times in shift;
# in func and bist the same arcs are timed at the mission clock, where the top holds test_mode at 0 on its own port.
set ::sdc_mode flow
set ::sdc_drivers 0
set ::clock_tree_built $routed
read_sdc $::env(LANE_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
report_clock_latency

# Write the timing view
set view $views/spf_lane_$corner_tag.lib
write_timing_model -library_name spf_lane_$corner_tag $view
puts "abstract: wrote $view"
