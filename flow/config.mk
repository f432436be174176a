# ==============================================================================
# config.mk  -  flow settings of flinders_cov
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = flinders_cov
export DESIGN_NICKNAME = flinders_cov
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES      = $(wildcard $(RTL_DIR)/*_pkg.sv) \
                            $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export VERILOG_TOP_PARAMS = LANES 3
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC_FILE      = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------

SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# The SRAM views name their fast corner after -55 C, the cells after -40 C.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The speed script maps the bank's accumulate loop to half the depth of the
# area script (4.6 against 9.2 ns by ABC's own estimate at the slow corner),
# for 5% more area in the bank. With the area script the loop missed setup
# after the clock tree in runs r10 to r12. Neither script reads the delay
# target, so none is set.
export ABC_AREA              = 0

# Multipliers are Booth encoded. The array form of the lanes' 12 x 7 partial
# products took about 25 gate levels and missed setup at slow by 0.35 ns
# after the ECO (runs r40, r41). The lanes now form their products as
# carry-save arrays in the RTL (run r48), so the setting reaches only the
# issue sequencer's word index.
export SYNTH_ARGS            = -booth
export SYNTH_MEMORY_MAX_BITS = 8192

# The bank is mapped on its own. Mapped with the whole design, whose longest
# paths are far deeper, the mapper traded the loop's adder down to a ripple
# of about 20 gates (7.8 ns unplaced against 3.8 ns for the bank alone), and
# the loop missed setup by 0.9 to 1.1 ns after the tree (runs r16, r18).
# The front end names each instance's module after its path.
export SYNTH_KEEP_MODULES    = scatter_bank$$flinders_cov.u_accumulation.u_bank0 \
                               scatter_bank$$flinders_cov.u_accumulation.u_bank1 \
                               scatter_bank$$flinders_cov.u_accumulation.gen_lane2.u_bank2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Written by flow/outline.py from the synthesized netlist
-include $(WORK_HOME)/outline/outline.mk

export REMOVE_ABC_BUFFERS  = 1

# Port buffers drive the wire from the pin into the block: an sg13g2_buf_1
# at mat_ready drove 153 um and three fanout buffers (run r46). The drive
# rule of flow/drivers.tcl gives sg13g2_buf_4 up to 600 um.
export BUFFER_PORTS_ARGS   = -buffer_cell sg13g2_buf_4
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2

export FLOW_SETUP_TCL      = $(FLOW_DIR)/setup.tcl

# Layer RC of every estimate, fitted to the sign-off command's extraction by
# scripts/rc_fit.py (make rc-fit), in place of the platform's setRC.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/power_sources.tcl

# Tie cells are shared after global placement (ties.tcl), where their loads
# have a place. The flow's repair would give every load a tie of its own.
export SKIP_REPAIR_TIE_FANOUT = 1

# Side of the box that holds each product lane at its bank's channel mouth
# during placement, in um; empty for none (flow/lanes.tcl)
export LANE_REGION         =

# Halo of the macros on every edge, in um
export MACRO_HALO          = 5
export MACRO_PLACE_HALO    = 5 5

# TopMetal2 strap pitch that the chip is assumed to use over the block, in um
export CHIP_STRAP_PITCH    = 150

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Chains 0 to 6 hold core_clk registers and chain 7 the ring_clk registers.
# They are stitched by location at the end of global placement. The stage
# before it (without pins) is skipped, because the floorplan places the pins,
# so cells have no location there yet.
export SCAN_CHAINS   = 8
export SCAN_STITCHED = 1

# Bank registers placed, chains stitched and ties shared, in that order
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place.tcl

# Design repair keeps a fifth of each capacitance and slew limit free. The
# fitted layer RC reads long channel nets at 0.83 of the sign-off extraction
# at global route, and sign-off scales capacitance by a further 1.12 at slow
# (run x01), so seven SRAM read pins and a weak gate's five-buffer net passed
# the flow's repair and missed sign-off's limits (run r39).
export CAP_MARGIN          = 20
export SLEW_MARGIN         = 20

# Register groups of each bank that bank.tcl places (capture, write, loop).
# None at present. With the capture and write registers set in the rows in
# front of their pins after global placement, the global route overflowed in
# and at the bank channels (350 cells after 20 extra iterations, run r38)
# and setup after the tree read -1.29 ns. Left to the placer, the route ended
# with no overflow after 5 extra iterations and setup read -0.41 ns (r39).
export BANK_GROUPS =

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, at its leaves and its root.
# CTS_ARGS replaces the flow's own arguments, so these are repeated there.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200

# Buffers sized for what they drive. Left without a list, the tree builder
# took sg13g2_buf_16 for all 4,600 buffers, 43 mW of the workload's 162 mW
# (run r44). A leaf cluster of 8 flip-flops is about 40 fF, which
# sg13g2_buf_4 drives with a clean edge. The upper levels of each tree take
# sg13g2_buf_16, its lower levels and repeaters sg13g2_buf_8. Repeaters
# 150 um apart, not 100, take about 500 buffers out of the gated trees,
# whose registers lie far apart (run p01). At 150 um the repeaters made
# most of the tree's 26 levels and 3.5 ns of insertion at slow (run r46).
# At 300 um the tree builder gave the root of 39 small gated trees 16 loads,
# over the kit's fanout limit of 8 (run r47), so the repeaters stand 200 um
# apart, where an sg13g2_buf_8 keeps its edge under 70 ps at slow. The clock
# nets take no wider rule: with one, a tree net beside the bank 1 macro took
# most of a global-route column's tracks (run r09).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -apply_ndr none \
                                -root_buf sg13g2_buf_16 \
                                -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
                                -sink_clustering_buffer sg13g2_buf_4

# The SRAM clock pins leave the tree before it is built and hang on early
# taps after it, 1 ns at the slow corner ahead of the registers' mean, which
# covers their 0.9 to 1 ns of input hold.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export SRAM_CLOCK_ADVANCE     = 1.0
export SRAM_TAP_BUFFER        = sg13g2_buf_8

# Timing is repaired in cts.tcl, once the port budgets follow the built tree.
# Sign-off read hold up to 0.077 ns worse than the flow's last repair (run
# r22 at the fast corner), so the margin covers that. A margin of 0.10 cost
# about 1,200 more delay cells and 0.05 ns on the bank loop (run c01).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.08

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

# A few overflows left by the global router go on to the detailed router,
# which clears them, rather than stopping the run
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -congestion_report_iter_step 10 \
                                -allow_congestion -verbose

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/channels.tcl

# Repair on global routes is made in route.tcl, which also takes out the
# chains of that repair and sizes drivers by net length
export SKIP_INCREMENTAL_REPAIR = 1

# Antennas are repaired in route.tcl with a margin on the ratio
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl

# Fill goes in after detailed routing, because the antenna repair that
# follows the router needs free sites for its diodes (run r11)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
