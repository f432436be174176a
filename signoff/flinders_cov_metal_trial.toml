# ==============================================================================
# flinders_cov_metal_trial.toml  -  metal-only trial on the spares' layout
# ==============================================================================

include = ["signoff/flinders_cov.limits.toml", "signoff/power_sources.toml"]
design  = "eco/status_flags/design.json"
patience = 4

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# A scratch copy of the spares' layout with the trial change of
# eco/spares/trial.txt. It is never released, and only its frozen check is
# run (make metal-trial).
[files]
synth = "build/eco_synth/results/ihp-sg13g2/flinders_cov/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/flinders_cov/metal_trial/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/flinders_cov/metal_trial/6_final.gds"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/flow/results/ihp-sg13g2/flinders_cov/base/power_sources.toml"

# ------------------------------------------------------------------------------
# Start of the change
# ------------------------------------------------------------------------------

# The spares' final layout. A metal-only change keeps every cell and the
# fill where they are.
[frozen]
start = "build/flow/results/ihp-sg13g2/flinders_cov/spares/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers"]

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
reason = "scan chains are stitched after placement, release 1.4's registers into them; scan_out is tied low in the RTL"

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
from   = ["u_control.status_hold"]
reason = "loaded only while the status request and its synchronized acknowledge are both low; the ring copies it at the one edge where it sees the request high and its acknowledge low, bits 44:43 with the rest"
