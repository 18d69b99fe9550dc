# Header bits of a command beat, as gates of the spare kinds
#
# A command beat is barred when one of bits 19 to 23 and 25 to 31 at the port
# is set, or its clear bit (24) with an opcode that has neither bit 6 nor
# bits 5 and 4 set. The change enters the ingress at two places. The stop
# decode's OA33 takes, on B2, the NAND of s_axis_tuser and the accept, and a
# stopping command is accepted only with B2 low; B2 is ORed with the barring
# terms, which holds the ingress for a barred command. The slot register of
# opcode bit 7 loads through an AO32 whose A1 is the inverted load enable;
# its D is ORed with the load of a barred command beat, which sets the bit, so
# that the decoder rejects and counts the command.
#
# The stop decode is reached in three levels from the ports, with a buffer
# for the 80 um between the header ports and the decode. Each tap is a net
# whose wiring stays on M4 or below: bits 28, 29 and 31 are taken after their
# first hold buffer, because the nets from their input buffers reach M5 and M6.
#
# gate NAME KIND OUTPUT INPUTS: port:P is the net from the input buffer of
# port P, pin:CELL/PIN the net on that pin before the change.
# move CELL/PIN NET: the pin leaves its net for a net of the change.
# sinks: the register pins that the change may reach.

# Header bits 19 to 23 and 25 to 31
gate any_19_21      or3   any_19_21     port:s_axis_tdata[19] port:s_axis_tdata[20] port:s_axis_tdata[21]
gate any_22_25      or3   any_22_25     port:s_axis_tdata[22] port:s_axis_tdata[23] port:s_axis_tdata[25]
gate any_26_30      or3   any_26_30     port:s_axis_tdata[26] port:s_axis_tdata[27] port:s_axis_tdata[30]
gate any_28_31      or3   any_28_31     pin:hold48714/Y pin:hold52422/Y pin:hold51233/Y
gate any_low        or3   any_low       any_19_21 any_22_25 any_26_30
gate any_low_far    buf4  any_low_far   any_low

# Clear on an opcode other than the two read commands
gate no_clear_op    aoi21 no_clear_op   port:s_axis_tdata[5] port:s_axis_tdata[4] port:s_axis_tdata[6]
gate clear_barred   and2  clear_barred  port:s_axis_tdata[24] no_clear_op
gate any_high       or2   any_high      any_28_31 clear_barred

# Stop decode
gate stop_barred    or3   stop_barred   pin:_55533_/B2 any_low_far any_high
move _55533_/B2 stop_barred

# Opcode bit 7 into its slot register
gate header_bad_any or2   header_bad_any any_low_far any_high
gate header_fine    nand2 header_fine   port:s_axis_tuser header_bad_any
gate load_barred    nor2  load_barred   pin:_39043_/A1 header_fine
gate opcode_load    or2   opcode_load   pin:u_ingress.slot_code[7]$_DFFE_PP_/D load_barred
move u_ingress.slot_code[7]$_DFFE_PP_/D opcode_load

sinks u_ingress.slot_code[7]$_DFFE_PP_/D u_ingress.stopped_q$_SDFF_PP0_/D u_ingress.tready_q$_SDFF_PP0_/D
