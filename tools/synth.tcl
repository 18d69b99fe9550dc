# gatesyn synthesis of one level

# Read the options
array set option {
  -top ""
  -out ""
  -sdc ""
  -platform ""
  -threads 8
  -vt {LVT RVT SLVT}
  -slvt_limit 25
  -blackbox ""
  -block_lib ""
  -block_lef ""
}
set files {}
foreach {name value} $argv {
  if {$name eq "-files"} {
    set files $value
  } elseif {[info exists option($name)]} {
    set option($name) $value
  } else {
    error "synth.tcl: unknown option $name"
  }
}
foreach name {-top -out -sdc -platform} {
  if {$option($name) eq ""} {
    error "synth.tcl: $name is required"
  }
}
set top $option(-top)
set out $option(-out)
set platform $option(-platform)
file mkdir $out
puts "synth: $top into $out"

# Map the threshold flavours to cell suffixes
set suffix [dict create LVT L RVT R SLVT SL]
set first_vt [dict get $suffix [lindex $option(-vt) 0]]

# Read the slow corner, the first flavour first
# The first file sets the units, so a standard-cell file (ps, fF) leads and the memories (ns, pF) come last.
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt $option(-vt) {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}
foreach lib $option(-block_lib) {
  lappend libs $lib
}
read_liberty $libs

# Read the technology, cell and macro abstracts for the wire estimate
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $option(-vt) {
  lappend lefs $platform/lef/asap7sc7p5t_28_[dict get $suffix $vt]_1x_220121a.lef
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach lef $option(-block_lef) {
  lappend lefs $lef
}
read_lef $lefs

# Keep the flops scan-ready
# The flow swaps DFFHQN for SDFH after the floorplan, so every flop without a scan twin is barred, and flops come from the first flavour alone.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
foreach vt [lrange $option(-vt) 1 end] {
  lappend dont_use *DFF*_ASAP7_75t_[dict get $suffix $vt]
}
set_dont_use $dont_use
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first_vt H] -low [list TIELOx1_ASAP7_75t_$first_vt L] -per_port

# Read the design
set read_options [list -top $top]
foreach module $option(-blackbox) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $files

# Keep registers as written
# Sign-off pairs the layout with the RTL register by register, so no register may be dropped or merged for being constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n
set_thread_count $option(-threads)

# Read the constraints of the flow
read_sdc -read_dir /opt/signoff $option(-sdc)

# Synthesize
# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out/stages

# Write the netlist and the constraints of the flow
write_netlist $out/$top.v
file copy -force $option(-sdc) $out/$top.sdc

# Write the reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# Count cells by flavour
set counts [dict create L 0 R 0 SL 0]
set total 0
set flops 0
set macros 0
set macro_area 0.0
set usage [open $out/cells.txt r]
while {[gets $usage line] >= 0} {
  if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> count cell_area cell] || $cell eq "cells"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
    dict incr counts $flavour $count
    incr total $count
    if {[regexp {^(DFF|SDF)} $cell]} {
      incr flops $count
    }
  } else {
    incr macros $count
    set macro_area [expr {$macro_area + $cell_area}]
  }
}
close $usage

# Take the worst slack of the layout estimate and of the unbuffered netlist
set estimate [open $out/estimate.txt r]
set estimate_slack ""
foreach {-> value} [regexp -all -inline {slack (-?[\d.]+)} [read $estimate]] {
  if {$estimate_slack eq "" || $value < $estimate_slack} {
    set estimate_slack $value
  }
}
close $estimate
set slack [worst_slack]

# Write the summary
set results [open $out/results.txt r]
regexp -line {^area\s+(\S+)} [read $results] -> area
close $results
set summary [open $out/summary.txt w]
puts $summary "level        $top"
puts $summary "cells        $total"
puts $summary "flops        $flops"
puts $summary "macros       $macros"
puts $summary [format "area_um2     %.1f (cells %.1f, macros %.1f)" $area [expr {$area - $macro_area}] $macro_area]
foreach vt $option(-vt) {
  set share [expr {100.0 * [dict get $counts [dict get $suffix $vt]] / max($total, 1)}]
  puts $summary [format "%-12s %.1f%%" [string tolower $vt] $share]
}
puts $summary [format "slack_ps     %.1f (layout estimate), %.1f (ideal clocks, unbuffered)" $estimate_slack $slack]
close $summary
set summary [open $out/summary.txt r]
puts [read $summary]
close $summary

# Hold the SLVT share
set slvt [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
if {$slvt > $option(-slvt_limit)} {
  error [format "synth: SLVT is %.1f%% of the cells, over the limit of %s%%" $slvt $option(-slvt_limit)]
}
puts "synth: done"
