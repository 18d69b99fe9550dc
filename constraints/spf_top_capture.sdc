# Pauraque-SPF top constraints in scan capture

# Read the shift constraints
# Capture runs on the shift clock with test_mode high, as shift does, and
# takes its clock, port budgets and test controls.
set sdc_mode shift
source [file join [file dirname [info script]] spf_top.sdc]

# Hold scan enable low for the capture edge
# Every scan flop then takes its functional input, and the clock gates
# follow their functional enables.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
