# ==============================================================================
# func.sdc  -  functional mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 7.272 [get_ports clk]
create_clock -name ring_clk -period 50.0  [get_ports ring_clk]

set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the reset bypass is off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take their data inputs and the clock gates their enables
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates and electrical limits
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

# ------------------------------------------------------------------------------
# core_clk: snapshot and matrix interfaces
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set stream_inputs  [get_ports {snap_valid snap_first snap_ctx[*] snap_data[*] mat_ready}]
set stream_outputs [get_ports {snap_ready mat_valid mat_data[*] mat_row[*] mat_colgrp[*] mat_ctx[*] mat_mask[*]}]

set_input_delay  {*}$core_outside -max 3.3 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 2.9 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# ------------------------------------------------------------------------------
# core_clk: reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and only reaches the core's two reset synchronizers,
# so it gets a bound on its wiring in place of a clocked budget. The bound is the core
# period, the shortest in the block.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer is covered by its two-flop release
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# core_clk: scan chains 0 to 6
# ------------------------------------------------------------------------------

set core_scan_budget [expr {0.25 * $core_period}]
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max $core_scan_budget [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core_outside -min 0.0               [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0               $core_scan_out

# ------------------------------------------------------------------------------
# ring_clk: control ring
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_si ring_capture ring_shift ring_update}]

set_input_delay  {*}$ring_outside -max 25.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 25.0 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_so]

# ------------------------------------------------------------------------------
# ring_clk: reset
# ------------------------------------------------------------------------------

# ring_rst_n is asynchronous and only reaches the ring's reset synchronizer.
# It is bounded like rst_n.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal at the synchronizer is covered by its two-flop release
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# ring_clk: scan chain 7
# ------------------------------------------------------------------------------

set ring_scan_budget [expr {0.25 * $ring_period}]

set_input_delay  {*}$ring_outside -max $ring_scan_budget -add_delay [get_ports {scan_in[7] scan_en}]
set_input_delay  {*}$ring_outside -min 0.0               -add_delay [get_ports {scan_in[7] scan_en}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports scan_out[7]]
set_output_delay {*}$ring_outside -min 0.0               [get_ports scan_out[7]]

# ------------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------

# Updates, table access and status cross by a four-phase handshake with
# two-flop synchronizers, and the data buses are held stable while the
# handshake copies them. Each crossing is bounded to one core period so the
# data settles before the synchronized request samples it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The handshake holds the data for several cycles of either clock, so the
# crossings have no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
