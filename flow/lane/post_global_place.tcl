# Lane after global placement

# Stitch chains by location
source $::env(SCAN_STITCH_TCL)
