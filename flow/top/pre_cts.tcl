# Top before clock tree

# Estimate clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, nearly three times what M5 has.
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)
