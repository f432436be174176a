# ==============================================================================
# change.txt  -  input-held flag wired from spare groups g03, g22 and g04
# ==============================================================================

# Event, beside the snapshot buffer's half flags (g22)
net held_snap_full
net held_event
net held_event_n

connect spare_g22_and0 A u_accumulation.u_buffer.full[0]
connect spare_g22_and0 B u_accumulation.u_buffer.full[1]
connect spare_g22_and0 X held_snap_full
connect spare_g22_and1 A net109
connect spare_g22_and1 B held_snap_full
connect spare_g22_and1 X held_event
connect spare_g22_inv1 A held_event
connect spare_g22_inv1 Y held_event_n

# Sticky flag on the free-running core clock (g03)
net held_event_core
net held_flag_next
net input_held
net input_held_n
net held_scan_enable_core

connect spare_g03_inv1 A held_event_n
connect spare_g03_inv1 Y held_event_core
connect spare_g03_andor0 A2 input_held
connect spare_g03_andor0 A1 _026185_
connect spare_g03_andor0 B1 held_event_core
connect spare_g03_andor0 X held_flag_next
connect spare_g03_flop0 D held_flag_next
connect spare_g03_flop0 Q input_held
connect spare_g03_flop0 CLK clknet_leaf_317_clk_regs
connect spare_g03_flop0 RESET_B net20309
connect spare_g03_inv0 A input_held
connect spare_g03_inv0 Y input_held_n

# Stitched ahead of head_ready on the same leaf
connect spare_g03_flop0 SCD u_control.errors[3]
connect u_accumulation.u_issue.head_ready$_DFF_PN0_ SCD input_held
connect spare_g03_buf0 A scan_enable_132
connect spare_g03_buf0 X held_scan_enable_core
connect u_accumulation.u_issue.head_ready$_DFF_PN0_ SCE held_scan_enable_core
connect spare_g03_flop0 SCE held_scan_enable_core

# Bit 45 of the status holding register, on a status_clk leaf (g22)
net input_held_status
net held_hold_next
net status_hold_45
net held_scan_enable_status

connect spare_g22_inv0 A input_held_n
connect spare_g22_inv0 Y input_held_status
connect spare_g22_mux0 A0 status_hold_45
connect spare_g22_mux0 A1 input_held_status
connect spare_g22_mux0 S status_eco_inv_2_net
connect spare_g22_mux0 X held_hold_next
connect spare_g22_flop0 D held_hold_next
connect spare_g22_flop0 Q status_hold_45
connect spare_g22_flop0 CLK clknet_3_5__leaf_u_control.status_clk
connect spare_g22_flop0 RESET_B tie_shared_net_47

# Stitched between status_hold[40] and status_hold[35], both on the same leaf
connect spare_g22_flop0 SCD status_hold[40]
connect u_control.status_hold[35]$_DFFE_PP_ SCD status_hold_45
connect spare_g22_buf0 A scan_enable_51
connect spare_g22_buf0 X held_scan_enable_status
connect u_control.status_hold[36]$_DFFE_PP_ SCE held_scan_enable_status
connect spare_g22_flop0 SCE held_scan_enable_status

# Bit 45 of the ring's status copy, on a ring_clk leaf (g04), loaded
# through g22's second multiplexer. The group's buffer repeats its output
# back to g22, so its scan enable comes from g22's buffer.
net held_copy_next
net status_copy_45
net status_copy_45_repeat

connect spare_g22_mux1 A0 status_copy_45_repeat
connect spare_g22_mux1 A1 status_hold_45
connect spare_g22_mux1 S status_eco_split_net25159
connect spare_g22_mux1 X held_copy_next
connect spare_g04_flop0 D held_copy_next
connect spare_g04_flop0 Q status_copy_45
connect spare_g04_flop0 CLK clknet_leaf_5_ring_clk_regs
connect spare_g04_flop0 RESET_B net19421
connect spare_g04_buf0 A status_copy_45
connect spare_g04_buf0 X status_copy_45_repeat

# Stitched between status_copy[19] and status_copy[20], both on the same leaf
connect spare_g04_flop0 SCD u_ring.capture[19]
connect u_ring.status_copy[20]$_DFFE_PN0P_ SCD status_copy_45
connect spare_g04_flop0 SCE held_scan_enable_status

# Capture of bit 45 into the ring (g22). ring_capture is taken after its
# input buffer (net2, sg13g2_buf_4): the branches of its tree near g22 carry
# eight loads, and a 150 um tap on a drive-1 branch gave 368 ps of slew
# (run r58).
net held_ring_next

connect spare_g22_andor0 A2 status_copy_45_repeat
connect spare_g22_andor0 A1 net2
connect spare_g22_andor0 B1 _070661_
connect spare_g22_andor0 X held_ring_next
connect u_ring.ring[45]$_DFFE_PN0P_ D held_ring_next
