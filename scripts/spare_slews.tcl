# Input slews of the routed lane at SS

set lib_dir $::env(SLEW_LIB_DIR)
foreach lib [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $::env(SLEW_NETLIST)
link_design spf_lane
read_spef $::env(SLEW_SPEF)
set ::sdc_mode func
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Collect the slew at every data input of a cell
# The register D pins and every pin named A stand for the inputs that a
# spare would be tied to in a change.
set slews {}
foreach pattern {*/D */A} {
  foreach pin [get_pins -hierarchical $pattern] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      lappend slews $slew
    }
  }
}
if {[llength $slews] == 0} {
  puts "spare_slews: FAIL no slews read"
  exit 1
}
set slews [lsort -real $slews]
set count [llength $slews]
puts [format "spare_slews: %d input pins, median %.1f ps, 90th percentile %.1f ps" $count \
  [lindex $slews [expr {$count / 2}]] [lindex $slews [expr {$count * 9 / 10}]]]
