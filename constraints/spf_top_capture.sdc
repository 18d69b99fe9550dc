# Pauraque-SPF top constraints in scan capture

# Read the shift constraints
# Capture runs on the shift clock with test_mode high, as shift does, and
# takes its clock, port budgets and test controls.
set sdc_mode shift
source [file join [file dirname [info script]] spf_top.sdc]

# Leave scan enable free
# scan_en falls after the last shift edge, stays low for the capture edge and
# rises again before the next shift edge. Free, it is timed from its port,
# with the input budget of the test ports, to the scan enable of every scan
# flop and the test enable of every clock gate, for setup and for hold, and
# every scan flop and clock gate is timed on both of its inputs. This is the
# one mode that times the scan enable tree: func and bist hold scan_en at 0,
# and shift holds it at 1. test_mode stays at 1: it is static, set before a
# test and held through it, so no mode times it.
unset_case_analysis [get_ports scan_en]
