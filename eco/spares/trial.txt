# ==============================================================================
# trial.txt  -  metal-only trial on a scratch copy of the spares' layout
# ==============================================================================

# Group g92's flip-flop joins the scaler's stage clock leaf whose buffer lies
# 11 um from it, and the chain just ahead of total_q[44] on that leaf. The
# group's sg13g2_buf_4 takes total_q[44]'s load off its full scan enable net
# and drives it and the spare. D stays tied low, so the function is
# unchanged and the flip-flop only shifts.
net trial_scan
net trial_scan_enable

connect spare_g92_flop0 CLK clknet_leaf_28_u_readout.u_scaler.stage_clk
connect spare_g92_flop0 RESET_B net19615

connect spare_g92_flop0 SCD u_readout.u_scaler.u_multiply_q.carry_q[44]
connect spare_g92_flop0 Q trial_scan
connect u_readout.u_scaler.u_multiply_q.total_q[44]$_DFF_PN0_ SCD trial_scan

connect spare_g92_buf0 A scan_enable_99
connect spare_g92_buf0 X trial_scan_enable
connect u_readout.u_scaler.u_multiply_q.total_q[44]$_DFF_PN0_ SCE trial_scan_enable
connect spare_g92_flop0 SCE trial_scan_enable
