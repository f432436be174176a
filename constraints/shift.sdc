# ==============================================================================
# shift.sdc  -  scan shift mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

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

# Test mode: both resets bypass their synchronizers and come from the tester
set_case_analysis 1 [get_ports test_mode]
# Shift: flops take their scan inputs and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# core_clk: every core port, scan chains 0 to 6
# ------------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set core_budget  [expr {0.25 * $core_period}]

set core_inputs  [get_ports {rst_n test_mode scan_en snap_valid snap_first snap_ctx[*] snap_data[*] mat_ready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {snap_ready mat_valid mat_data[*] mat_row[*] mat_colgrp[*] mat_ctx[*] mat_mask[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max $core_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0          $core_outputs

# ------------------------------------------------------------------------------
# ring_clk: every ring port, scan chain 7
# ------------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_budget  [expr {0.25 * $ring_period}]

set ring_inputs  [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update scan_in[7]}]
set ring_outputs [get_ports {ring_so scan_out[7]}]

set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0          $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0          $ring_outputs

# The tester drives test_mode and scan_en for both chains' clocks
set_input_delay  {*}$ring_outside -max $ring_budget -add_delay [get_ports {test_mode scan_en}]
set_input_delay  {*}$ring_outside -min 0.0          -add_delay [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------

# The tester runs the two clocks apart and no chain crosses between them, so
# the functional crossings keep the bound of the functional mode (one core
# period at 137.5 MHz) and no clock relation.
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No chain crosses between the clocks, so no crossing holds data for shift
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
