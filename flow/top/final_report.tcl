# Top before the final report

# Give M8 and M9 a resistance
# The platform leaves both at zero, and the drop analysis of the report stops on the M8 and M9 mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Double the M8 and M9 straps, which carry no signal, now that the top is routed
source [file join [file dirname [info script]] mesh.tcl]
