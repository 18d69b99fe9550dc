# Lane before clock tree

# Estimate clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, nearly three times what M5 has, and the tree would be sized for a wire that the router never builds.
set_wire_rc -clock -layer $::env(LANE_CLOCK_LAYER)

# Leave the macros on the clock net
# The tree builder balances the macro clock pins with the registers. Taken off and hung on the finished tree, they were clocked up to 100 ps late and the hold buffers doubled.
