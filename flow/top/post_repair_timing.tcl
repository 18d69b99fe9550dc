# Top after the timing repair of the placed study

# The repair plans buffers over the lanes and macros as well, and
# legalisation stacks them at the edges again. Take the stacks out and size
# the cells of the paths once more, adding no buffers. In a trial on the
# placement of this flow, the size-only pass took the placed WNS from
# -63.1 ps to +6.4 ps with the test controls held low.
source [file join [file dirname [info script]] buffer_stacks.tcl]
collapse_buffer_stacks 3 "after the placed repair"
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_buffering
detailed_placement
