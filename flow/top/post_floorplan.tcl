# Top after floorplan

# Swap flops for scan twins
source $::env(SCAN_SWAP_TCL)
