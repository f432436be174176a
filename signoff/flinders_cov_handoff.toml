# ==============================================================================
# flinders_cov_handoff.toml  -  release 1.6's layout with the extra rules
# ==============================================================================

include = ["signoff/flinders_cov.limits.toml", "signoff/power_sources.toml"]
design  = "eco/input_held/design.json"

# About 69,000 placed cells and eight macros: every tool gets four times its
# usual time
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# The reference of the equivalence check is the patched RTL synthesized by
# the flow's own settings (make held-synth)
[files]
synth = "build/held_synth/results/ihp-sg13g2/flinders_cov/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/flinders_cov/input_held/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/flinders_cov/input_held/6_final.gds"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/flow/results/ihp-sg13g2/flinders_cov/base/power_sources.toml"

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Release 1.6's final database as DEF (make handoff-frozen), kept whole
[frozen]
start  = "build/flow/held_masks/input_held.def"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = """The views of release 1.7 are written from release 1.6's layout
without a change, so every cell, net, wire and via is held."""

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Nothing added, removed, moved, resized or rerouted
[[goal]]
figure = "cells_added"
min    = 0
max    = 0

[[goal]]
figure = "cells_removed"
min    = 0
max    = 0

[[goal]]
figure = "cells_moved"
min    = 0
max    = 0

[[goal]]
figure = "cells_resized"
min    = 0
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 0
max    = 0

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Activity over the workload's steady state, which the bench marks
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# Release 1.3's power goal, held by releases 1.4 to 1.6: release 1.2's
# 120.2 mW on the same workload at typical plus 5%
[[goal]]
figure = "power_mw"
max    = 126.0

# ------------------------------------------------------------------------------
# Margins of release 1.6
# ------------------------------------------------------------------------------

# 5% of the period in setup at slow (0.364 ns of 7.272 ns) in every mode and
# corner, so that the chip's own parasitics and a later metal change leave
# the block met
[[goal]]
figure = "setup_slack_ns"
min    = 0.364

# 30 ps of hold in every mode and corner, the least that the flow's repair
# held against sign-off's extraction (runs r22, r46)
[[goal]]
figure = "hold_slack_ns"
min    = 0.030

# The cells are release 1.6's: at most release 1.2's cell area
[[goal]]
figure = "cell_area_um2"
max    = 1474336

# Clock slew at typical held to 90% of the specification's 150 ps, as in
# release 1.3
[limits]
clock_slew_ps = 135

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's main and extra rules. A release leaves the extra rules out above
# 10,000 cells, so they are asked for here.
[decks]
extra_rules = true

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, release 1.4's registers and the spare flip-flops put to use into them; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "outside resets, each released through its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers in scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req"]
reason = "update request of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.ack"]
reason = "acknowledge of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.update_access", "u_ring.update_control", "u_ring.update_configuration", "u_ring.update_context"]
reason = "update registers: loaded only while the handshake is idle, read by the core only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_control.hold_access", "u_control.applied_configuration", "u_control.applied_context"]
reason = "changed only during an update handshake; the ring captures them only while that handshake is idle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.status_req"]
reason = "request of the repeating status handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.status_ack"]
reason = "acknowledge of the repeating status handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_control.status_hold", "spare_g22_flop0"]
reason = "loaded only while the status request and its synchronized acknowledge are both low; the ring copies it at the one edge where it sees the request high and its acknowledge low, bits 45:43 with the rest. Bit 45 is the spare flip-flop spare_g22_flop0 (specification, section 5.2), loaded by the same status_load"
