# Release 1.2 patch on the routed release 1.1 netlist, built from spare cells
#
# cell LABEL TYPE [rtl=REGISTER] [near=INST,...] [group=apb] PIN=NET ...
#   a patch gate or register, placed on the nearest free spare of its TYPE
#   (NAND2 NOR2 INV BUF AO22 XOR2 FLOP) to the instances named by near
# move INST PIN NET
#   an existing pin leaves its net and joins NET
# A NET is a 1.1 net, a new net (eco12_*), LABEL.QN (the spare flop's own
# output net, which already feeds the next flop of its scan chain),
# LABEL.TIEHI or LABEL.TIELO (a tie net of LABEL's group), or one of the
# copies of a signal listed by a set line, of which the copy with the pin
# nearest to the spare is taken.

# rejoin INST PIN REASON
#   a pin that leaves its net with its stub and joins it again by a new piece
# The tie trunks of groups 19 and 20 run on M2 over the AO22's inputs, where
# a foreign net takes the only other track, so the tie pins beyond the AO22
# rejoin their tie net and the trunk over it goes as their stub.
rejoin spare_19_xor2 A tie trunk over spare_19_ao22
rejoin spare_19_xor2 B tie trunk over spare_19_ao22
rejoin spare_19_inv A tie trunk over spare_19_ao22
rejoin spare_19_flop1 D tie trunk over spare_19_ao22
rejoin spare_20_buf A tie trunk over spare_20_ao22
rejoin spare_20_flop0 D tie trunk over spare_20_ao22

# Copies of the core reset (rst, active high) in the 1.1 netlist
set rst _023387_ net3319 net3315 net3331

# gain_only, SEAM_HOLD bit 8
# The spare flop has only QN, so the NOR2 gives the loop its inversion and
# the core reset, and the flop holds the register's value.
cell gain_only_q FLOP rtl=u_regs/gain_only_q near=u_regs/u_seam_hold_gate/u_icg,u_apb/request_wdata_q[8]$_DFF_P_,_096978_ D=eco12_gain_only_d
cell gain_only_reset NOR2 near=gain_only_q A=rst B=eco12_gain_only_next Y=eco12_gain_only_d
cell gain_only_load AO22 near=gain_only_q,u_regs/u_seam_hold_gate/u_icg A1=eco_net_326 A2=_000801_ B1=eco12_seam_hold_enable_n B2=gain_only_q.QN Y=eco12_gain_only_next
cell seam_hold_enable_n INV near=eco_319,gain_only_load A=eco_net_326 Y=eco12_seam_hold_enable_n

# line_gain_only, sampled with line_held when the seam's line starts
cell line_gain_only FLOP rtl=u_engine/u_sequencer/line_gain_only near=u_engine/u_sequencer/line_held$_DFFE_PP_,eco_139 D=eco12_line_gain_only_d
cell line_gain_only_reset NOR2 near=line_gain_only A=rst B=eco12_line_gain_only_next Y=eco12_line_gain_only_d
cell line_gain_only_load AO22 near=line_gain_only,eco_139 A1=eco_net_146 A2=gain_only_q.QN B1=net10689 B2=line_gain_only.QN Y=eco12_line_gain_only_next

# Displacement side: the seam gate enables and the stored/solved select see
# line_held & ~line_gain_only, inverted as net10673 (~line_held) was. The
# NAND2 takes over net10673, whose wire to those loads stays, and its
# buffer moves with the gain side (eco_2, eco_5) and line_held's own loop
# (eco_312) onto a new net. The old net's M2 runs over some of the
# displacement pins, which a new via could not reach.
cell hold_displacement NAND2 near=eco_312,eco_24,eco_126,eco_132 A=eco_net_319 B=line_gain_only.QN Y=net10673
move rebuffer11853 Y eco12_line_held_n
move eco_2 A eco12_line_held_n
move eco_5 A eco12_line_held_n
move eco_312 A eco12_line_held_n

# Read-back of bit 8: ack_rdata_q[8] takes read_data[8] | (is_seam_hold & gain_only),
# with is_seam_hold from eco_net_210. The AO22 takes over the net into the
# flop's D, whose wire stays, and the old driver moves onto a new net.
cell read_bit8 AO22 near=_096978_,eco_203,u_regs/ack_rdata_q[8]$_DFF_P_ A1=eco12_read_data_8 A2=read_bit8.TIEHI B1=eco_net_210 B2=eco12_gain_only Y=_053853_
cell gain_only_value INV near=read_bit8 A=gain_only_q.QN Y=eco12_gain_only
move _096978_ Y eco12_read_data_8

# ID 0x5EA1_0120: prdata_q[4] loses the ID term (_037827_, the local read of
# ID), and prdata_q[5] gains it, from the group nearest the APB bridge
cell id_bit5 AO22 group=apb near=_092739_,u_apb/prdata_q[5]$_DFF_P_ A1=eco12_prdata_5 A2=id_bit5.TIEHI B1=_037827_ B2=id_bit5.TIEHI Y=_048886_
move _092739_ Y eco12_prdata_5
move eco_1 C id_bit5.TIELO
