# Top after detailed placement

# Take out the buffer stacks that legalisation left at the edges of the lanes
# and macros (see buffer_stacks.tcl). Only cells are removed, so the placement
# stays legal.
source [file join [file dirname [info script]] buffer_stacks.tcl]
collapse_buffer_stacks 3 "after detailed placement"
