# Release 1.3 through spare cells: CTRL bit 1 (RNR_FORCE) and ID 0x52504202
#
# The pins and nets are those of release 1.2's final layout. Registers store D
# and drive QN alone, so most of the logic below takes the inverted value.
# Clusters 069, 070, 082 and 083 sit beside the register block's core
# registers, the read mux and the credit unit.

# RNR_FORCE register, reset 0
# D = !rst & (write_ctrl ? wdata[1] : q). _049266_ is the CTRL write strobe and
# _049265_ its complement (they select ADMIT_EN's next value), _001998_ is
# access_wdata[1] inverted, and net26232 is the core reset as the credit unit
# takes it. Every clock leaf beside the register block runs on M6 and M7, and a
# new sink reroutes its whole net, so the register is the spare in cluster 086
# beside leaf 22, which stays on M1 to M4. It takes that leaf's scan enable and
# enters the chain between u_admit.busy[367] and u_admit.busy[372].
change rnr_force
kind dff
spare spare_086_dff_0
input D eco_rnr_next_y
input CLK clknet_leaf_22_clk_core
input SE case_tree_buffer20891
input SI _021809_
output QN u_admit.busy[372]$_DFFE_PP_/SI

# Two spare buffers carry the register's value the 120 um to the register block
change rnr_far
kind buf
spare spare_085_buf_0
input A eco_rnr_force_qn
output Y

change rnr_near
kind buf
spare spare_084_buf_0
input A eco_rnr_far_y
output Y

change rnr_select
kind ao22
spare spare_083_ao22_0
input A1 _049266_
input A2 _001998_
input B1 _049265_
input B2 eco_rnr_near_y
output Y

change rnr_next
kind nor2
spare spare_083_nor2_0
input A net26232
input B eco_rnr_select_y
output Y

# CTRL read-back of bit 1
# _049522_ is the read mux's bit 1 into response_rdata[1]. For word 1 the bit
# becomes RNR_FORCE: _028823_ is high for word[3:0] != 1 and _028007_ is
# word[4].
change ctrl_word
kind nor2
spare spare_069_nor2_0
input A _028823_
input B _028007_
output Y

change rnr_value
kind inv
spare spare_084_inv_0
input A eco_rnr_near_y
output Y

change ctrl_bit1
kind ao22
spare spare_069_ao22_0
input A1 _049522_
input A2 _049522_
input B1 eco_ctrl_word_y
input B2 eco_rnr_value_y
output Y _097786_/A1

# Credits held while RNR_FORCE is set
# _029506_ is the floor compare (free below FLOOR) and _029507_ its inverse.
# The inverter's loads take the complement of below | RNR_FORCE. The compare's
# other load, remap30262, ORs it with net29453 (no credit due, or the ports
# closed) on the path to the credit register, so RNR_FORCE joins that OR
# through its early input and the compare's own path keeps its timing.
change below
kind nand2
spare spare_070_nand2_0
input A _029507_
input B eco_rnr_near_y
output Y

change below_n
kind inv
spare spare_070_inv_0
input A eco_below_y
output Y _097400_/B _103898_/B

change idle_n
kind inv
spare spare_070_inv_1
input A net29453
output Y

change idle
kind nand2
spare spare_070_nand2_1
input A eco_idle_n_y
input B eco_rnr_near_y
output Y remap30262/B

# ID bit 0 falls to 0
# net10351 selects the ID value into hrdata for every bit that is 1. The spare
# buffer's input stays on its cluster's tie net, so its output is 0.
change id_bit0
kind buf
spare spare_069_buf_0
input A spare_069_tie
output Y _109332_/A2 _109332_/A3

# ID bit 1 rises to 1
# net10436 loads hrdata, and _061055_ is bit 1's next value so far.
change id_bit1
kind ao22
spare spare_082_ao22_0
input A1 net10436
input A2 net10351
input B1 _061055_
input B2 _061055_
output Y u_regs.u_slave.hrdata_q[1]$_DFFE_PP_/D
