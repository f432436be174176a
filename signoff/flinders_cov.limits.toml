# ==============================================================================
# flinders_cov.limits.toml  -  specification limits of the covariance engine
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized cells: twice the planned 33,000, since synthesis
# settings alone move the count by half.
cells = 66000

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Snapshot interface from the adjacent FFT stage
[[timing.port]]
name      = ["snap_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 2.9]

# Matrix interface to the adjacent direction-of-arrival solver
[[timing.port]]
name      = ["mat_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 2.9]

# Control ring, on ring_clk
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan ports in every mode, a quarter of their clock's period for the tester
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every other port in shift, held to the same tester budget
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Eight macros at full size: six 2P 256x32, one 1P 256x64, one 1P 256x32
[[goal]]
figure = "macro_area_um2"
min    = 720000

# One snapshot per 26 cycles with three lanes and an even split
[[goal]]
figure = "bench_snapshot_cycles"
max    = 26.0

# A context's matrix in 312 beats
[[goal]]
figure = "bench_matrix_cycles"
max    = 312

# Outline fixed at RTL freeze: 53% of the scan netlist's cells and the eight
# macros, at 1.6:1 (die 2417.76 x 1523.34 um)
[[goal]]
figure = "die_area_um2"
max    = 3683071
