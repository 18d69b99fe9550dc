# Database of the spliced DEF for the final stage, and a check of the changed nets' area

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
set block [ord::get_db_block]

# Check the design rules around the changed nets
# In the scratch database the held wires are fixed shapes, whose ends the
# router does not hold to the end-of-line rules, so the spliced wiring is
# checked again with every wire a regular one.
set x1 {}
set handle [open $::env(ECO_NETS)]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A net that keeps only its driver has nothing to check
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco: $name has no wire"
    }
    continue
  }
  set box [$wire getBBox]
  if {$x1 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  } else {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
close $handle
set margin 2000
drt::check_drc -output_file $::env(ECO_CHECK) -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
  [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
