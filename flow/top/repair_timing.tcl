# Top before timing repair

# Bar the weak cells again, because the repair step does not read the list
# that placement used and otherwise drives long wires with xp33 inverters.
set_dont_use $::env(DONT_USE_CELLS)

# Leave two groups of paths out of the setup repair
# Both are far out of reach and make the repair judge the whole clock out of
# reach, so it stops early on every other path. rst_n to s_axis_tready crosses
# about 390 um between port budgets of 296 and 300 ps. scan_en is free in the
# flow constraints but constant in every sign-off mode, so its setup into the
# scan and clock gate enables is never judged. Hold stays repaired, and sign-off
# still times the feed-through.
set_false_path -from [get_ports rst_n] -to [get_ports s_axis_tready]
set_false_path -setup -from [get_ports scan_en]
