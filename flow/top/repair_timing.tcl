# Top before timing repair

# Bar the weak cells again, because the repair step does not read the list
# that placement used and otherwise drives long wires with xp33 inverters.
set_dont_use $::env(DONT_USE_CELLS)
