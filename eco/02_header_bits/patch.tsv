# Header bits of a command beat, as gates of the spare kinds
#
# header_ok is 1 when bits 19 to 23 and 25 to 31 of the beat at the port are
# clear and its clear bit (24) is clear or allowed. The change enters the
# ingress at two places. The stop decode's OA33 takes, on B2, the NAND of
# s_axis_tuser and the accept, so a stopping command is accepted only with
# B2 low; B2 is ORed with the inverse of header_ok. The slot register of
# opcode bit 7 loads its bit through an AO32 whose A1 is the inverted load
# enable; its D is ORed with the load of a barred command beat, which sets
# the bit.
#
# Each tap is a net whose wiring stays on M4 or below: three header bits are
# taken after their first hold buffer, whose input nets reach M5 and M6.
#
# gate NAME KIND OUTPUT INPUTS: port:P is the net from the input buffer of
# port P, pin:CELL/PIN the net on that pin before the change.
# move CELL/PIN NET: the pin leaves its net for a net of the change.
# sinks: the register pins that the change may reach.

# Header bits 19 to 23 and 25 to 31 all clear, near their ports
gate any_19_21      or3   any_19_21     port:s_axis_tdata[19] port:s_axis_tdata[20] port:s_axis_tdata[21]
gate any_22_25      or3   any_22_25     port:s_axis_tdata[22] port:s_axis_tdata[23] port:s_axis_tdata[25]
gate any_26_30      or3   any_26_30     port:s_axis_tdata[26] port:s_axis_tdata[27] port:s_axis_tdata[30]
gate any_28_31      or3   any_28_31     pin:hold48714/Y pin:hold52422/Y pin:hold51233/Y
gate none_low       nor2  none_low      any_19_21 any_22_25
gate none_high      nor2  none_high     any_26_30 any_28_31
gate bits_ok        and2  bits_ok       none_low none_high
gate bits_far       buf4  bits_far      bits_ok

# Clear allowed only on the read commands (opcode bit 6, or bits 5 and 4)
gate clear_barred   aoi21 clear_barred  port:s_axis_tdata[5] port:s_axis_tdata[4] port:s_axis_tdata[6]
gate clear_ok       nand2 clear_ok      port:s_axis_tdata[24] clear_barred
gate header_ok      and2  header_ok     bits_far clear_ok

# Stop decode
gate stop_accept    inv   stop_accept   pin:_55533_/B2
gate stop_allowed   nand2 stop_allowed  stop_accept header_ok
move _55533_/B2 stop_allowed

# Opcode bit 7 into its slot register
gate tuple_beat     inv   tuple_beat    port:s_axis_tuser
gate header_fine    or2   header_fine   tuple_beat header_ok
gate load_barred    nor2  load_barred   pin:_39043_/A1 header_fine
gate opcode_load    or2   opcode_load   pin:u_ingress.slot_code[7]$_DFFE_PP_/D load_barred
move u_ingress.slot_code[7]$_DFFE_PP_/D opcode_load

sinks u_ingress.slot_code[7]$_DFFE_PP_/D u_ingress.stopped_q$_SDFF_PP0_/D u_ingress.tready_q$_SDFF_PP0_/D
