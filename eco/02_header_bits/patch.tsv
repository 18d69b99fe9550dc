# Header bits of a command beat, as gates and flip-flops of the spare kinds
#
# Three spare flip-flops among the header bits' slot registers take, at every
# edge, whether a header bit is set: bits 25 to 19, the same without the
# clear bit (24), and bits 31 to 26. In the cycle after an edge that accepts
# a command, their outputs are the header's clear flags. Each decode that
# loads a register at the next edge is gated with the flags that its opcode
# needs, at its last common gate or near its register: clear bars STAGE_*,
# SWAP and BIST and is allowed on READ_COUNTERS and READ_STATUS. The staging
# decodes, whose mask load has least time, take the two flags in one AND3;
# the others take them joined and buffered.
# The STAGE_* decodes are gated ahead of the decoder's rejected term, which
# then counts a barred one. The count enable takes that term, with the
# saturation, from a spare flip-flop one edge later, which also takes the
# release flag of a barred stopping command, a spare flip-flop that joins the
# stop logic's resume term one edge after the command.
#
# Bit 26 has one hold buffer, and its net into the slot register's AO32
# cannot be routed again without an end-of-line fault at that cell's other
# pins, so it is taken at its input buffer with a spare buffer for hold. Bit
# 24 is taken between its two buffers on the way to its slot register, with
# a spare buffer for hold.
#
# Each tap is a net whose wiring stays on M4 or below, but for the rejected
# net between its NOR2 and the count enable's NAND2, which lies on M5 and M6:
# every net that carries the rejected term without the saturation does.
#
# gate NAME KIND OUTPUT INPUTS: pin:CELL/PIN is the net on that pin before
# the change.
# flop NAME OUTPUT D CLOCK REGISTER: the spare flip-flop stands for REGISTER
# of the changed RTL's netlist, sits beside the register on CLOCK and joins
# its clock net.
# move CELL/PIN NET: the pin leaves its net for a net of the change.
# beside NAME CELL: the gate sits beside the cell.
# avoid SPARE REASON: the spare is not used.
# sinks: the register pins that the change may reach.

# Header registers
gate delay_26         buf2  delay_26         pin:hold51275/A
gate none_19_20       nor2  none_19_20       pin:_39055_/B1 pin:_39056_/B1
gate none_21_22       nor2  none_21_22       pin:_39057_/B1 pin:_39058_/B1
gate none_23_25       nor2  none_23_25       pin:_39059_/B1 pin:_39061_/B1
gate delay_24         buf2  delay_24         pin:rebuffer1310/A
gate none_24          inv   none_24          delay_24
gate none_26_27       nor2  none_26_27       delay_26 pin:_39063_/B1
gate none_28_29       nor2  none_28_29       pin:_39064_/B1 pin:_39065_/B1
gate none_30_31       nor2  none_30_31       pin:_39066_/B1 pin:_39067_/B1
gate none_19_25       and3  none_19_25       none_19_20 none_21_22 none_23_25
gate set_19_25        nand2 set_19_25        none_19_25 none_24
gate none_19_22       and2  none_19_22       none_19_20 none_21_22
gate set_read         nand2 set_read         none_19_22 none_23_25
gate none_26_29       and2  none_26_29       none_26_27 none_28_29
gate set_26_31        nand2 set_26_31        none_26_29 none_30_31
flop header_stage     clear_19_25      set_19_25 pin:u_ingress.slot_code[47]$_DFFE_PP_/CLK u_ingress.header_set_q[0]$_DFF_P_
flop header_read      clear_read       set_read  pin:u_ingress.slot_code[47]$_DFFE_PP_/CLK u_ingress.header_set_q[1]$_DFF_P_
flop header_high      clear_26_31      set_26_31 pin:u_ingress.slot_code[31]$_DFFE_PP_/CLK u_ingress.header_set_q[2]$_DFF_P_

# Flags
# The stage and high registers each drive one buffer beside them, and the
# long wires south each have a buffer at both ends.
gate stage_north      buf4  stage_north      clear_19_25
gate high_north       buf4  high_north       clear_26_31
gate stage_both       and2  stage_both       stage_north high_north
gate read_both        and2  read_both        clear_read high_north
gate stage_near       buf4  stage_near       stage_both
gate stage_south      buf4  stage_south      stage_near
gate read_near        buf4  read_near        read_both
gate read_south       buf4  read_south       read_near

# Staging writes and mask load
# The mask load has least time, so its gate takes the nearest spare, and the
# decode enters on the gate's fastest pin.
gate take_mask        and3  take_mask        pin:rebuffer26087/A stage_north high_north
gate take_accept      and3  take_accept      pin:remap44629/A stage_north high_north
gate take_edge        and3  take_edge        pin:remap44637/A stage_north high_north
gate take_bounds      and3  take_bounds      pin:rebuffer26121/A stage_north high_north
move remap44629/A take_accept
move remap44637/A take_edge
move rebuffer26121/A take_bounds
move rebuffer26087/A take_mask

# Swap, BIST, counter and status reads, near their registers
# The swap pulse is gated ahead of its last buffer, whose net to the register
# reaches M7.
gate take_swap        and2  take_swap        pin:rebuffer26586/A stage_south
gate take_bist        and2  take_bist        pin:u_cmd_decode.bist_start$_SDFF_PP0_/D stage_south
gate take_counters    and2  take_counters    pin:u_cmd_decode.read_counters$_SDFF_PP0_/D read_south
gate take_status      and2  take_status      pin:u_cmd_decode.read_status$_SDFF_PP0_/D read_south
gate take_clear       and2  take_clear       pin:u_cmd_decode.read_clear$_SDFF_PP0_/D read_south
move rebuffer26586/A take_swap
move u_cmd_decode.bist_start$_SDFF_PP0_/D take_bist
move u_cmd_decode.read_counters$_SDFF_PP0_/D take_counters
move u_cmd_decode.read_status$_SDFF_PP0_/D take_status
move u_cmd_decode.read_clear$_SDFF_PP0_/D take_clear

# Release of a barred stopping command
# The stop register holds no opcode, so this flag takes the whole rule: clear
# is allowed with opcode bit 6 set or bits 5 and 4 both set.
gate not_both_54      nand2 not_both_54      pin:_34695_/Y pin:rebuffer4625/Y
gate read_opcode      nand2 read_opcode      pin:u_ingress.slot_code[6]$_DFFE_PP_/QN not_both_54
gate clear_fine       or2   clear_fine       pin:u_ingress.slot_code[24]$_DFFE_PP_/QN read_opcode
gate stop_clear       and2  stop_clear       read_south clear_fine
gate barred_stop_d    or3   barred_stop_d    pin:_55533_/A3 pin:_54665_/B stop_clear
flop barred_stop      barred_stop      barred_stop_d pin:u_ingress.stopped_q$_SDFF_PP0_/CLK u_ingress.barred_stop_n$_SDFF_PP1_
gate resume_barred    or2   resume_barred    pin:_55533_/A2 barred_stop
move _55533_/A2 resume_barred

# Rejected count one edge late
# The count enable's NAND2 takes the decoder's rejected term from a spare
# flip-flop and the saturation from an inverter. The decoder splits the
# rejected term over both inputs of that NAND2, the accept and edge decodes
# going with the saturation, so the flip-flop takes both inputs, and the
# release flag of a barred stopping command, buffered at both ends of its
# 130 um to the count.
gate barred_near      buf4  barred_near      barred_stop
gate barred_far       buf4  barred_far       barred_near
gate count_d          aoi21 count_d          pin:remap44724/A pin:remap44724/B barred_far
flop rejected_late    count_enable     count_d pin:u_cmd_decode.read_status$_SDFF_PP0_/CLK u_cmd_decode.rejected_late_n$_DFF_P_
gate not_saturated    inv   not_saturated    pin:remap45085/B
move remap44724/A count_enable
move remap44724/B not_saturated

beside stage_north u_ingress.slot_code[47]$_DFFE_PP_
beside high_north u_ingress.slot_code[31]$_DFFE_PP_
beside count_d remap45086
beside barred_near spare_c269_flop_0
avoid spare_c75_and2_3 its output pin meets the cluster's cut tie net in an end-of-line fault on M2 in every route

sinks u_cmd_decode.* u_ingress.stopped_q$_SDFF_PP0_/D u_ingress.tready_q$_SDFF_PP0_/D
