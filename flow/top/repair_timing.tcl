# Top before timing repair

# Bar the weak cells again, because the repair step does not read the list
# that placement used and otherwise drives long wires with xp33 inverters.
set_dont_use $::env(DONT_USE_CELLS)

# Leave the setup of scan_en out of the repair
# scan_en is free in the flow constraints but constant in every sign-off mode
# and timed at 10 ns in shift, so its setup into the scan and clock gate
# enables at the mission clock is never judged; out of reach, it made the
# repair judge the whole clock out of reach and stop early on every other
# path. Hold stays repaired.
set_false_path -setup -from [get_ports scan_en]

# Keep the port buffers through the repair
source [file join [file dirname [info script]] clock_util.tcl]
protect_port_buffers
