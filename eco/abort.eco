# Release 2.1 abort: spare cells of release 2.0's top wired as one line per
# pin (instance, pin, net). The pin leaves the net it is on and joins the one
# named. A net that 2.0 does not have is declared by a "net" line first.
# Clusters: 225, 226, 216, 215 and 206 beside the AXI slave, 205 between it
# and the sequencer, 161, 162 and 163 beside the sequencer, 164 beside the
# search's result register.

# Abort write decode, from the nets behind the write path's hold delays
# The a21oi's B1 stays tied low, so it gives the NAND of the control decode
# and write data bit 1.
net abort_request_fire_n
net abort_request_strobe_n
net abort_request_control
net abort_request_n
net abort_request_delay_1
net abort_request_delay_2
net abort_request_delay_3
net abort_request_delay_4
net abort_request_delay_5
net abort_request_delay_6
net abort_data_delayed
net abort_accept
spare_225_nand2_1_0 A _00537_
spare_225_nand2_1_0 B _00540_
spare_225_nand2_1_0 Y abort_request_fire_n
spare_225_nand2_1_1 A _00541_
spare_225_nand2_1_1 B net966
spare_225_nand2_1_1 Y abort_request_strobe_n
spare_225_nor2_1_0 A abort_request_fire_n
spare_225_nor2_1_0 B abort_request_strobe_n
spare_225_nor2_1_0 Y abort_request_control
spare_225_a21oi_1_0 A1 abort_request_control
spare_225_a21oi_1_0 A2 net957
spare_225_a21oi_1_0 Y abort_request_n
spare_225_dlygate4sd3_1_0 A abort_request_n
spare_225_dlygate4sd3_1_0 X abort_request_delay_1
spare_226_dlygate4sd3_1_0 A abort_request_delay_1
spare_226_dlygate4sd3_1_0 X abort_request_delay_2
spare_216_dlygate4sd3_1_0 A abort_request_delay_2
spare_216_dlygate4sd3_1_0 X abort_request_delay_3
spare_216_inv_1_0 A abort_request_delay_3
spare_216_inv_1_0 Y abort_request_delay_4
spare_216_inv_1_1 A abort_request_delay_4
spare_216_inv_1_1 Y abort_request_delay_5
spare_215_dlygate4sd3_1_0 A abort_request_delay_5
spare_215_dlygate4sd3_1_0 X abort_request_delay_6
spare_215_nor2_1_0 A abort_request_delay_6
spare_206_dlygate4sd3_1_0 A net7193
spare_206_dlygate4sd3_1_0 X abort_data_delayed
spare_215_nor2_1_0 B abort_data_delayed
spare_215_nor2_1_0 Y abort_accept

# Abort toggle on aclk, cleared by the core reset only, in chain 11
# Both flops of cluster 215 move to an aclk leaf of true polarity.
net abort_toggle_q
net abort_toggle_next
spare_215_xor2_1_0 A abort_toggle_q
spare_215_xor2_1_0 B abort_accept
spare_215_xor2_1_0 X abort_toggle_next
spare_215_sdfrbpq_1_1 CLK clknet_leaf_5_aclk
spare_215_sdfrbpq_1_1 D abort_toggle_next
spare_215_sdfrbpq_1_1 RESET_B net1210
spare_215_sdfrbpq_1_1 SCD u_axi/shift_x_q[7]
spare_215_sdfrbpq_1_1 SCE net4767
spare_215_sdfrbpq_1_1 Q abort_toggle_q
spare_215_sdfrbpq_1_0 CLK clknet_leaf_5_aclk
u_axi/shift_x_q[2]$_DFFE_PP0P_ SCD abort_toggle_q

# Synchronizer on clk, in the chain between pending_step_q[1] and [4]
# A delay cell and an inverter pair cover the 0.35 ns of hold uncertainty
# between the clocks.
net abort_toggle_delay_1
net abort_toggle_delay_2
net abort_toggle_delayed
net abort_sync_stage1
net abort_sync
spare_205_dlygate4sd3_1_0 A abort_toggle_q
spare_205_dlygate4sd3_1_0 X abort_toggle_delay_1
spare_205_inv_1_0 A abort_toggle_delay_1
spare_205_inv_1_0 Y abort_toggle_delay_2
spare_205_inv_1_1 A abort_toggle_delay_2
spare_205_inv_1_1 Y abort_toggle_delayed
spare_163_sdfrbpq_1_0 D abort_toggle_delayed
spare_163_sdfrbpq_1_0 RESET_B rst_tree__01019__L3_7
spare_163_sdfrbpq_1_0 SCD u_seq/pending_step_q[1]
spare_163_sdfrbpq_1_0 SCE net3527
spare_163_sdfrbpq_1_0 Q abort_sync_stage1
spare_163_sdfrbpq_1_1 D abort_sync_stage1
spare_163_sdfrbpq_1_1 RESET_B rst_tree__01019__L3_7
spare_163_sdfrbpq_1_1 SCD abort_sync_stage1
spare_163_sdfrbpq_1_1 SCE net3527
spare_163_sdfrbpq_1_1 Q abort_sync
u_seq/pending_step_q[4]$_DFFE_PP0P_ SCD abort_sync

# Last-seen copy and abort flag, in the chain between busy_q and
# live_shift_x_q[3]
# The flag is set by a change seen while busy and cleared by every commit
# (net2565 is the sequencer's commit_now).
net abort_seen_q
net abort_q
net abort_change
net abort_hold_n
net abort_next
spare_161_sdfrbpq_1_0 D abort_sync
spare_161_sdfrbpq_1_0 RESET_B rst_tree__01019__L1_422
spare_161_sdfrbpq_1_0 SCD u_seq/busy_q
spare_161_sdfrbpq_1_0 SCE net4750
spare_161_sdfrbpq_1_0 Q abort_seen_q
spare_162_xor2_1_0 A abort_sync
spare_162_xor2_1_0 B abort_seen_q
spare_162_xor2_1_0 X abort_change
spare_162_a21oi_1_0 A1 abort_change
spare_162_a21oi_1_0 A2 u_seq/busy_q
spare_162_a21oi_1_0 B1 abort_q
spare_162_a21oi_1_0 Y abort_hold_n
spare_162_nor2_1_0 A abort_hold_n
spare_162_nor2_1_0 B net2565
spare_162_nor2_1_0 Y abort_next
spare_162_sdfrbpq_1_1 D abort_next
spare_162_sdfrbpq_1_1 RESET_B rst_tree__01019__L1_422
spare_162_sdfrbpq_1_1 SCD abort_seen_q
spare_162_sdfrbpq_1_1 SCE net4750
spare_162_sdfrbpq_1_1 Q abort_q
u_seq/live_shift_x_q[3]$_DFFE_PP0P_ SCD abort_q

# Final flag: old next state, or the decision (net2396) with the flag
net final_next_n
net final_next
spare_163_a21oi_1_0 A1 net2396
spare_163_a21oi_1_0 A2 abort_q
spare_163_a21oi_1_0 B1 _12631_
spare_163_a21oi_1_0 Y final_next_n
spare_163_inv_1_0 A final_next_n
spare_163_inv_1_0 Y final_next
u_search/final_q$_DFFE_PP0P_ D final_next

# Result word: the final bit (55) as the flag above, reason bit 6 (62) loads
# the abort flag at the decision
net result_last_n
net result_last
net result_abort_next
spare_164_a21oi_1_0 A1 net2396
spare_164_a21oi_1_0 A2 abort_q
spare_164_a21oi_1_0 B1 _01796_
spare_164_a21oi_1_0 Y result_last_n
spare_164_inv_1_0 A result_last_n
spare_164_inv_1_0 Y result_last
u_search/result_q[55]$_DFFE_PP0P_ D result_last
spare_164_mux2_1_0 A0 _01808_
spare_164_mux2_1_0 A1 abort_q
spare_164_mux2_1_0 S net2396
spare_164_mux2_1_0 X result_abort_next
u_search/result_q[62]$_DFFE_PP0P_ D result_abort_next

# ID version 2 in bits 15:8
# Bit 8 loses the ID term: the a21oi that adds it has its B1 tied low from a
# tie cell of cluster 225. Bit 9 gains it (net _00704_, an ID read) through
# a NOR and an inverter.
net rdata_9_next_n
net rdata_9_next
_12995_ B1 spare_225_tielo_3_net
spare_225_nor2_1_1 A _00709_
spare_225_nor2_1_1 B _00704_
spare_225_nor2_1_1 Y rdata_9_next_n
spare_225_inv_1_0 A rdata_9_next_n
spare_225_inv_1_0 Y rdata_9_next
u_axi/rdata_q[9]$_DFFE_PP0P_ D rdata_9_next
