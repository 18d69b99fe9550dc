# Placed timing and global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# Report placed timing at the slow corner, all paths
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "timing: placed report in $report"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "all paths:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Report again with the test controls held low, as in functional use
# The flow constraints leave test_mode free, which times the test_mode to
# scan_out gates of the chain ends against the mission clock.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set report $::env(REPORTS_DIR)/3_place_timing_func.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
puts "test controls held low:"
report_worst_slack -max
report_tns
report_worst_slack -min

# Route globally and report the congestion
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose

# Report timing on the global routes, test controls still held
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/3_groute_timing_func.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
puts "global routes, test controls held low:"
report_worst_slack -max
report_tns
