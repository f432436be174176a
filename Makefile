# ==============================================================================
# Makefile  -  flinders_cov build
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

# The thread count of the run of record. The placer, the tree builder and the
# router give the same layout again only at the same count, so a plain
# `make signoff` on a clean checkout rebuilds the signed-off layout.
NUM_CORES ?= 7
RTL_DIR   ?= rtl

BUILD    := build/flow
RESULTS  := $(BUILD)/results/ihp-sg13g2/flinders_cov/base
REPORTS  := $(BUILD)/reports/ihp-sg13g2/flinders_cov/base
LOGS     := $(BUILD)/logs/ihp-sg13g2/flinders_cov/base
STAMPS   := $(BUILD)/stamps
OPENROAD := openroad -threads $(NUM_CORES) -no_splash -exit

ORFS = env -u DESIGN_CONFIG $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES)

SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_LEFS    := $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
CELL_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each stamp holds a
# hash of the inputs and is rewritten only when that hash changes, so its date
# moves only then. A stage also follows the database of the stage before it,
# which is only rewritten when that stage is redone.
RTL_FILES           = $(wildcard $(RTL_DIR)/*.sv)
SYNTH_INPUTS        = $(RTL_FILES) flow/config.mk constraints/func.sdc
FLOORPLAN_INPUTS    = $(STAMPS)/netlist.sha flow/config.mk constraints/func.sdc flow/outline.py \
                      flow/setup.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl \
                      flow/floorplan.tcl flow/pdn.tcl flow/power_sources.tcl
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/global_place.tcl flow/lanes.tcl flow/bank.tcl flow/stitch.tcl flow/ties.tcl flow/rc.tcl
DETAIL_PLACE_INPUTS = $(STAMPS)/global_place.sha flow/place.tcl flow/chains.tcl flow/drivers.tcl
CTS_INPUTS          = $(STAMPS)/detail_place.sha flow/clock.tcl flow/cts.tcl flow/chains.tcl flow/drivers.tcl \
                      flow/shift_hold.tcl constraints/shift.sdc scripts/read_layout.tcl
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts.sha flow/channels.tcl flow/route.tcl flow/chains.tcl flow/drivers.tcl
DETAIL_ROUTE_INPUTS = $(STAMPS)/global_route.sha
FINAL_INPUTS        = $(STAMPS)/detail_route.sha

define write_hash
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	$(call write_hash,$(SYNTH_INPUTS))

$(STAMPS)/netlist.sha: $(RESULTS)/1_2_yosys.v
	$(call write_hash,$(RESULTS)/1_2_yosys.v)

$(STAMPS)/floorplan.sha: FORCE $(STAMPS)/netlist.sha
	$(call write_hash,$(FLOORPLAN_INPUTS))

$(STAMPS)/global_place.sha: FORCE $(STAMPS)/floorplan.sha $(RESULTS)/2_floorplan.odb
	$(call write_hash,$(GLOBAL_PLACE_INPUTS))

$(STAMPS)/detail_place.sha: FORCE $(STAMPS)/global_place.sha
	$(call write_hash,$(DETAIL_PLACE_INPUTS))

$(STAMPS)/cts.sha: FORCE $(STAMPS)/detail_place.sha
	$(call write_hash,$(CTS_INPUTS))

$(STAMPS)/global_route.sha: FORCE $(STAMPS)/cts.sha
	$(call write_hash,$(GLOBAL_ROUTE_INPUTS))

$(STAMPS)/detail_route.sha: FORCE $(STAMPS)/global_route.sha
	$(call write_hash,$(DETAIL_ROUTE_INPUTS))

$(STAMPS)/final.sha: FORCE $(STAMPS)/detail_route.sha
	$(call write_hash,$(FINAL_INPUTS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Netlist of record, without the mapper's buffers
$(RESULTS)/1_synth.v: $(RESULTS)/1_2_yosys.v flow/netlist.tcl
	NETLIST_ODB=$(RESULTS)/1_synth.odb NETLIST_OUT=$@ $(OPENROAD) flow/netlist.tcl -log $(LOGS)/1_3_netlist.log >/dev/null
	$(PYTHON_EXE) scripts/cell_count.py --liberty $(CELL_LIB) --json $(BUILD)/cells_synth.json $@

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# The outline was fixed at RTL freeze from the cell area of that netlist after
# scan replacement (run r13), so later mapping changes leave it as it is
FROZEN_CELL_AREA := 1183162.3

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(PYTHON_EXE) flow/outline.py --netlist $(RESULTS)/1_2_yosys.v --liberty $(CELL_LIB) \
	  --lef $(SRAM_LEFS) --cell-area $(FROZEN_CELL_AREA) --out $(BUILD)/outline
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

.PHONY: global-place place
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb $(REPORTS)/3_place_timing.rpt

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place.sha $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Setup and hold at placement, mode func
.PHONY: timing
timing: $(REPORTS)/3_place_timing.rpt

$(REPORTS)/3_place_timing.rpt: $(RESULTS)/3_place.odb constraints/func.sdc scripts/report_timing.tcl
	TIMING_ODB=$< TIMING_SDC=constraints/func.sdc $(OPENROAD) scripts/report_timing.tcl \
	  -log $(LOGS)/3_place_timing.log > $@.tmp
	mv $@.tmp $@

# Bank registers against their macro pins, and the loop's box
.PHONY: bank-report
bank-report: $(REPORTS)/3_bank.rpt

$(REPORTS)/3_bank.rpt: $(RESULTS)/3_place.odb flow/setup.tcl scripts/bank_report.tcl
	BANK_ODB=$< FLOW_SETUP_TCL=flow/setup.tcl BANK_GROUPS="$(call config_value,BANK_GROUPS)" \
	  $(OPENROAD) scripts/bank_report.tcl -log $(LOGS)/3_bank.log > $@.tmp
	mv $@.tmp $@

# Product lane registers against each other and their bank's capture
# registers, on any database (LANE_ODB, default the placed one)
LANE_ODB ?= $(RESULTS)/3_place.odb

.PHONY: lane-report
lane-report:
	LANE_ODB=$(LANE_ODB) FLOW_SETUP_TCL=flow/setup.tcl $(OPENROAD) scripts/lane_report.tcl \
	  -log $(BUILD)/lane_report.log > /dev/null
	grep -A 20 "^Lane Group" $(BUILD)/lane_report.log

# Nets over 100 um on the 200 worst setup paths at slow. LONG_ODB is a flow
# database or a routed layout, LONG_SPEF its sign-off parasitics at slow
# (empty: placement estimates), LONG_PROPAGATED 0 before the tree.
LONG_ODB        ?= $(RESULTS)/3_place.odb
LONG_SPEF       ?=
LONG_PROPAGATED ?= 0
LONG_WORK       := $(BUILD)/long_nets

.PHONY: long-nets
long-nets:
	mkdir -p $(LONG_WORK)
	LONG_ODB=$(LONG_ODB) LONG_SPEF=$(LONG_SPEF) LONG_PROPAGATED=$(LONG_PROPAGATED) LONG_ENDPOINTS=300 \
	  LONG_WORK=$(LONG_WORK) FLOW_SETUP_TCL=flow/setup.tcl \
	  $(OPENROAD) scripts/long_nets.tcl -log $(LONG_WORK)/paths.log > /dev/null
	openroad -python -no_splash -exit scripts/net_lengths.py $(LONG_ODB) $(LONG_WORK)/nets.tsv > $(LONG_WORK)/nets.log
	python3 scripts/long_nets.py $(LONG_WORK) --limit 100 --endpoints 200

# Buffer drive against wire length at slow, for specification section 6.3
.PHONY: repeater-table
repeater-table:
	$(PYTHON_EXE) scripts/repeater_table.py --rc flow/rc.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

.PHONY: cts clock-report
cts: $(RESULTS)/4_cts.odb
clock-report: $(REPORTS)/4_clock.rpt

# The tree stage repairs in mode func; shift_hold.tcl then repairs hold and
# removal in mode shift on its database
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts
	SHIFT_HOLD_ODB=$@ SHIFT_SDC_FILE=constraints/shift.sdc PROJECT_DIR=$(CURDIR) FLOW_SETUP_TCL=flow/setup.tcl \
	  HOLD_SLACK_MARGIN=$(call config_value,HOLD_SLACK_MARGIN) \
	  $(OPENROAD) flow/shift_hold.tcl -log $(LOGS)/4_2_shift_hold.log > /dev/null

# Insertion delay and skew by group of sinks, and delay cells by what they
# drive. The report fails on a database without a tree or without sinks, and
# on a delay cell that drives an SRAM input.
$(REPORTS)/4_clock.rpt: $(RESULTS)/4_cts.odb constraints/func.sdc scripts/clock_report.tcl
	CLOCK_ODB=$< CLOCK_SDC=constraints/func.sdc $(OPENROAD) scripts/clock_report.tcl \
	  -log $(LOGS)/4_clock.log > $@.tmp
	mv $@.tmp $@

# Workload power at typical by group, with the clock tree's cells and area.
# The activity is that of the last sign-off power check, so the report
# follows a change of the tree or the placement, not of the RTL.
POWER_STAGE    ?= 4_cts
POWER_ACTIVITY ?= build/signoff/flinders_cov/activity/activity.tcl

.PHONY: power-report gate-shares
power-report: $(RESULTS)/$(POWER_STAGE).odb
	POWER_ODB=$< POWER_SDC=constraints/func.sdc POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  $(OPENROAD) scripts/power_report.tcl -log $(LOGS)/$(POWER_STAGE)_power.log \
	  > $(REPORTS)/$(POWER_STAGE)_power.rpt
	sed -n '/^Clock tree buffers/,$$p' $(REPORTS)/$(POWER_STAGE)_power.rpt

# Share of cycles in which each clock gate is open during the workload
gate-shares:
	python3 scripts/gate_shares.py $(POWER_ACTIVITY)

# The report must fail on the placed database, which has no tree yet
.PHONY: clock-report-selftest
clock-report-selftest: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)
	@if CLOCK_ODB=$< CLOCK_SDC=constraints/func.sdc $(OPENROAD) scripts/clock_report.tcl \
	  > $(BUILD)/clock_report_selftest.log 2>&1; then \
	  cat $(BUILD)/clock_report_selftest.log; echo "clock_report passed a database without a tree"; exit 1; \
	fi
	@grep -q "^FAIL: no clock tree buffer" $(BUILD)/clock_report_selftest.log || \
	  { cat $(BUILD)/clock_report_selftest.log; echo "clock_report failed for another reason"; exit 1; }
	@echo "clock_report failed the placed database: no clock tree buffer"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

.PHONY: global-route route
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sha $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

# Global-route usage of each bank channel, layer by layer
.PHONY: channel-usage
channel-usage: $(REPORTS)/5_channel_usage.rpt

$(REPORTS)/5_channel_usage.rpt: $(RESULTS)/5_1_grt.odb flow/setup.tcl scripts/channel_usage.tcl
	USAGE_ODB=$< FLOW_SETUP_TCL=flow/setup.tcl $(OPENROAD) scripts/channel_usage.tcl \
	  -log $(LOGS)/5_channel_usage.log > $@.tmp
	mv $@.tmp $@

# Detailed routing, then fill cells
$(RESULTS)/5_route.odb: $(STAMPS)/detail_route.sha $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

.PHONY: final gds
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Last setup and hold repair on the routed database, as its own flow variant,
# whose final report and layout stream the flow then writes
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/flinders_cov/eco
ECO_WORK    := $(BUILD)/eco
config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# It reads the sign-off command's parasitics of the routed database. That
# timing run fails while the ECO has work left, so only its parasitics are
# required of it.
SIGNOFF_ROUTE      := build/signoff_route
SIGNOFF_PARASITICS := $(SIGNOFF_ROUTE)/parasitics

$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef: $(RESULTS)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -D variant=base --only timing --out $(SIGNOFF_ROUTE) || true
	test -f $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef && test -f $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

ECO_REPAIRED := $(ECO_WORK)/repaired.odb
ECO_ENV = ECO_WORK=$(ECO_WORK) PROJECT_DIR=$(CURDIR) FLOW_SETUP_TCL=flow/setup.tcl FUNC_SDC_FILE=constraints/func.sdc \
  FASTROUTE_TCL=flow/fastroute.tcl FILL_CELLS="$(call config_value,FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

$(ECO_REPAIRED): $(RESULTS)/6_final.odb $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef flow/eco.tcl flow/eco_route.tcl \
                 flow/channels.tcl flow/drivers.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)
	ECO_IN=$< ECO_OUT=$@.tmp ECO_PARASITICS=$(SIGNOFF_PARASITICS) ECO_OUT_SDC=$(ECO_WORK)/repaired.sdc \
	  ECO_GUIDES=$(RESULTS)/route.guide $(ECO_ENV) \
	  $(OPENROAD) flow/eco.tcl -log $(ECO_WORK)/eco.log > /dev/null
	mv $@.tmp $@

# The macros are spaced apart after the repair, in a session of their own
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_REPAIRED) flow/eco_spacing.tcl flow/macro_spacing.tcl flow/eco_route.tcl \
                             flow/channels.tcl
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_IN=$< ECO_OUT=$@.tmp ECO_OUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO_GUIDES=$(RESULTS)/route.guide $(ECO_ENV) \
	  $(OPENROAD) flow/eco_spacing.tcl -log $(ECO_WORK)/spacing.log > /dev/null
	mv $@.tmp $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# ------------------------------------------------------------------------------
# Parasitic correlation
# ------------------------------------------------------------------------------

# Layer RC of the flow's estimates, fitted to the sign-off command's
# extraction of a routed run. RC_RESULTS is that run's results folder and
# RC_PARASITICS its sign-off parasitics. The estimates are made with the
# platform's values, against which the fit is reported.
RC_RESULTS    ?= $(RESULTS)
RC_PARASITICS ?= $(SIGNOFF_PARASITICS)
RC_RUN        ?= x01
RC_WORK       := build/rc_fit
RC_ENV         = RC_RESULTS=$(abspath $(RC_RESULTS)) RC_SIGNOFF=$(abspath $(RC_PARASITICS)) RC_WORK=$(CURDIR)/$(RC_WORK) \
                 FUNC_SDC_FILE=constraints/func.sdc FASTROUTE_TCL=flow/fastroute.tcl \
                 MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

.PHONY: rc-fit rc-fit-selftest
rc-fit:
	mkdir -p $(RC_WORK)
	$(RC_ENV) RC_STAGE=global $(OPENROAD) scripts/rc_fit.tcl -log $(RC_WORK)/global.log > /dev/null
	openroad -python -no_splash -exit scripts/rc_layers.py $(RC_RESULTS)/6_final.odb \
	  $(RC_WORK)/nets.csv > $(RC_WORK)/layers.log
	$(RC_ENV) RC_STAGE=routed $(OPENROAD) scripts/rc_fit.tcl -log $(RC_WORK)/routed.log > /dev/null
	$(RC_ENV) RC_STAGE=signoff $(OPENROAD) scripts/rc_fit.tcl -log $(RC_WORK)/signoff.log > /dev/null
	$(PYTHON_EXE) scripts/rc_fit.py --work $(RC_WORK) --signoff $(RC_PARASITICS) --run $(RC_RUN) \
	  --write flow/rc.tcl | tee $(RC_WORK)/rc_fit.rpt

# The fit must refuse a run without its inputs, and one whose layers carry
# too few nets
RC_BAD_CASE := tests/cases/rc_fit_few

rc-fit-selftest:
	@mkdir -p $(BUILD)/rc_fit_empty
	@if $(PYTHON_EXE) scripts/rc_fit.py --work $(BUILD)/rc_fit_empty --signoff $(BUILD)/rc_fit_empty --run none \
	  > $(BUILD)/rc_fit_selftest.log 2>&1; then \
	  cat $(BUILD)/rc_fit_selftest.log; echo "rc_fit passed without inputs"; exit 1; \
	fi
	@grep -q "^rc_fit: missing input" $(BUILD)/rc_fit_selftest.log || \
	  { cat $(BUILD)/rc_fit_selftest.log; echo "rc_fit did not name the missing input"; exit 1; }
	@if $(PYTHON_EXE) scripts/rc_fit.py --work $(RC_BAD_CASE)/work --signoff $(RC_BAD_CASE)/signoff --run none \
	  > $(BUILD)/rc_fit_selftest.log 2>&1; then \
	  cat $(BUILD)/rc_fit_selftest.log; echo "rc_fit passed $(RC_BAD_CASE)"; exit 1; \
	fi
	@grep -q "^rc_fit: Metal2 carries .* fewer than" $(BUILD)/rc_fit_selftest.log || \
	  { cat $(BUILD)/rc_fit_selftest.log; echo "rc_fit missed the short layer in $(RC_BAD_CASE)"; exit 1; }
	@echo "rc_fit failed without inputs and on $(RC_BAD_CASE)"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-selftest ci-flow
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.odb \
	  --placed $(RESULTS)/3_3_place_gp.odb --outline $(BUILD)/outline/outline.json --config flow/config.mk

# The check must fail on a floorplan that breaks its rules, on each rule
# that the case names
BAD_CASE := tests/cases/floorplan_bad

check-floorplan-selftest:
	@mkdir -p $(BUILD)
	@if $(PYTHON_EXE) scripts/check_floorplan.py --case $(BAD_CASE) > $(BUILD)/floorplan_selftest.log 2>&1; then \
	  cat $(BUILD)/floorplan_selftest.log; echo "check_floorplan passed $(BAD_CASE)"; exit 1; \
	fi
	@for name in $$(grep -v "^#" $(BAD_CASE)/expected_failures); do \
	  grep -q "^FAIL $$name:" $(BUILD)/floorplan_selftest.log || \
	    { cat $(BUILD)/floorplan_selftest.log; echo "check_floorplan missed $$name on $(BAD_CASE)"; exit 1; }; \
	done
	@echo "check_floorplan failed $(BAD_CASE) on: $$(grep -v "^#" $(BAD_CASE)/expected_failures | tr "\n" " ")"

ci-flow:
	NUM_CORES=$(NUM_CORES) bash scripts/ci_flow.sh

# ------------------------------------------------------------------------------
# Cell table
# ------------------------------------------------------------------------------

# Cells by kind at every stage of one run, for runs/. The target builds
# nothing and fails on a missing netlist or database. A run that stopped early
# names its missing stages in NOT_BUILT (e.g. NOT_BUILT="route eco"), and the
# table leaves their columns empty. CELL_RESULTS may point at another run's
# results folder, which is only read.
CELL_RESULTS     ?= $(RESULTS)
CELL_ECO_RESULTS ?= $(CELL_RESULTS)/../eco
CELL_WORK        := $(BUILD)/cells
NOT_BUILT        ?=

CELL_STAGES          := synth floorplan place cts route eco
cell_input_synth     := $(CELL_RESULTS)/1_2_yosys.v
cell_input_floorplan := $(CELL_RESULTS)/2_floorplan.odb
cell_input_place     := $(CELL_RESULTS)/3_place.odb
cell_input_cts       := $(CELL_RESULTS)/4_cts.odb
cell_input_route     := $(CELL_RESULTS)/6_final.odb
cell_input_eco       := $(CELL_ECO_RESULTS)/6_final.odb
CELL_BUILT           := $(filter-out $(NOT_BUILT),$(CELL_STAGES))
CELL_INPUTS          := $(foreach stage,$(CELL_BUILT),$(stage)=$(cell_input_$(stage)))
CELL_DATABASES       := $(filter-out synth=%,$(CELL_INPUTS))

# The former single-stage table of the synthesized netlist is now the first
# column of this one
.PHONY: cell-table cells
cells: cell-table

cell-table:
	@unknown="$(filter-out $(CELL_STAGES),$(NOT_BUILT))"; \
	if [ -n "$$unknown" ]; then echo "cell-table: NOT_BUILT names $$unknown, not one of: $(CELL_STAGES)"; exit 1; fi
	@missing=0; \
	for input in $(CELL_INPUTS); do \
	  if [ ! -f "$${input#*=}" ]; then echo "cell-table: stage $${input%%=*} has no $${input#*=}"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "cell-table: build the stages above, or name them in NOT_BUILT"; exit 1; fi
	rm -rf $(CELL_WORK)
	mkdir -p $(CELL_WORK)
	for input in $(CELL_DATABASES); do \
	  stage=$${input%%=*}; \
	  CELL_ODB=$${input#*=} CELL_CSV=$(CELL_WORK)/$$stage.csv $(OPENROAD) scripts/cell_count.tcl 2>&1 \
	    | tee $(CELL_WORK)/$$stage.log; \
	done
	$(PYTHON_EXE) scripts/cell_count.py --liberty $(CELL_LIB) --rst runs/cells.rst \
	  $(if $(filter synth,$(CELL_BUILT)),--stage synth=$(cell_input_synth)) \
	  $(foreach stage,$(filter-out synth,$(CELL_BUILT)),--stage $(stage)=$(CELL_WORK)/$(stage).csv) \
	  $(addprefix --absent ,$(sort $(NOT_BUILT)))

# The table must refuse a results folder without its netlist and databases
.PHONY: cell-table-selftest
cell-table-selftest:
	@mkdir -p $(BUILD)/cell_table_empty
	@if $(MAKE) --no-print-directory cell-table CELL_RESULTS=$(BUILD)/cell_table_empty NOT_BUILT=eco \
	  > $(BUILD)/cell_table_selftest.log 2>&1; then \
	  cat $(BUILD)/cell_table_selftest.log; echo "cell-table passed a results folder without databases"; exit 1; \
	fi
	@for stage in synth floorplan place cts route; do \
	  grep -q "^cell-table: stage $$stage has no" $(BUILD)/cell_table_selftest.log || \
	    { cat $(BUILD)/cell_table_selftest.log; echo "cell-table did not name the missing $$stage input"; exit 1; }; \
	done
	@echo "cell-table failed a results folder without databases, naming every stage"

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: picture
picture: runs/place.png

runs/place.png: $(RESULTS)/3_place.odb scripts/picture.py
	mkdir -p $(BUILD)/picture
	printf 'read_db %s\nwrite_def %s\n' $< $(BUILD)/picture/place.def > $(BUILD)/picture/write_def.tcl
	$(OPENROAD) $(BUILD)/picture/write_def.tcl > $(BUILD)/picture/write_def.log
	klayout -zz -r scripts/picture.py -rd placed_def=$(BUILD)/picture/place.def -rd output=$@ \
	  > $(BUILD)/picture/klayout.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

# Routed layout of release 1.6's stream, with the spare groups of the spare
# list boxed and those put to use marked
SIGNOFF_GDS  := $(BUILD)/results/ihp-sg13g2/flinders_cov/input_held/6_final.gds
PICTURE_LIST := build/handoff/flinders_cov_spares.csv

.PHONY: layout-picture
layout-picture: runs/layout.png

runs/layout.png: $(SIGNOFF_GDS) $(PICTURE_LIST) scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$(SIGNOFF_GDS) -rd spares=$(PICTURE_LIST) -rd in_use=1 -rd output=$@ \
	  > $(BUILD)/layout_picture.log 2>&1
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

# Worst setup and hold paths of the last whole sign-off run, for runs/
SIGNOFF_OUT := build/signoff/flinders_cov
RUN         ?= rNN

.PHONY: paths
paths:
	python3 scripts/path_excerpts.py $(SIGNOFF_OUT) --run $(RUN) --out runs/$(RUN)_paths.rst

# ------------------------------------------------------------------------------
# Bench, model and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/flinders_cov.toml

# Model-written cases; the check fails when the committed ones differ
.PHONY: cases check-cases model bench lanes2 signoff-function ci
cases:
	python3 tests/cases/generate.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases

model:
	python3 -m pytest -q model

bench:
	scripts/run_bench.sh

lanes2:
	scripts/run_lanes2.sh

# Cycles of one readout for six weight tables, the scaler alone
.PHONY: scaler-cycles
scaler-cycles:
	scripts/scaler_cycles.sh

# Lock, design, bench, coverage and mutants, on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# No asynchronous reset reaches a table macro's inputs. The check must also
# fail on a small design whose schedule side has one.
.PHONY: table-reset table-reset-selftest
table-reset:
	python3 scripts/table_reset.py

table-reset-selftest:
	@mkdir -p $(BUILD)
	@if python3 scripts/table_reset.py --top table_reset_bad --out $(BUILD)/table_reset_bad \
	  --add tests/cases/table_reset_bad/table_reset_bad.sv > $(BUILD)/table_reset_selftest.log 2>&1; then \
	  cat $(BUILD)/table_reset_selftest.log; echo "table_reset passed the bad case"; exit 1; \
	fi
	@grep -q "^FAIL u_sched.u_ram: .*sched_read" $(BUILD)/table_reset_selftest.log || \
	  { cat $(BUILD)/table_reset_selftest.log; echo "table_reset missed sched_read"; exit 1; }
	@! grep -q "^FAIL u_weight" $(BUILD)/table_reset_selftest.log || \
	  { cat $(BUILD)/table_reset_selftest.log; echo "table_reset flagged the weight side"; exit 1; }
	@echo "table_reset failed the bad case on its schedule side only"

# Project checks of the stitched netlist: every chain shifts, and no control
# output is unknown after reset
.PHONY: scan-shift four-state
scan-shift:
	scripts/scan_shift.sh

four-state:
	scripts/four_state.sh

# Feed points of the chip's straps, copied from the floorplan stage
.PHONY: power-sources
power-sources: $(RESULTS)/2_floorplan.odb
	cp $(RESULTS)/power_sources.toml signoff/power_sources.toml

# ------------------------------------------------------------------------------
# Functional ECO: saturation flags
# ------------------------------------------------------------------------------

# The frozen RTL, bench and model stay as they are. The ECO's changes are
# patches in eco/status_flags, applied to a copy in build/eco_src.
STATUS_ECO     := eco/status_flags
STATUS_SRC     := build/eco_src
STATUS_PATCHES := $(wildcard $(STATUS_ECO)/*.patch)

.PHONY: eco-sources
eco-sources: $(STATUS_SRC)/patched.sha

$(STATUS_SRC)/patched.sha: FORCE
	@mkdir -p $(STATUS_SRC)
	@sha256sum rtl/*.sv tb/flinders_cov_tb.sv model/*.py $(STATUS_PATCHES) | sha256sum > $@.new
	@if [ -f $@ ] && cmp -s $@.new $@; then rm -f $@.new; else \
	  rm -rf $(STATUS_SRC)/rtl $(STATUS_SRC)/tb $(STATUS_SRC)/model; \
	  mkdir -p $(STATUS_SRC)/rtl $(STATUS_SRC)/tb $(STATUS_SRC)/model; \
	  cp rtl/*.sv $(STATUS_SRC)/rtl/; cp tb/flinders_cov_tb.sv $(STATUS_SRC)/tb/; cp model/*.py $(STATUS_SRC)/model/; \
	  for patch in $(STATUS_PATCHES); do patch --batch -s -p1 -d $(STATUS_SRC) < $$patch; done; \
	  mv $@.new $@; echo "$(STATUS_SRC): patches applied"; fi

# Cases of the ECO, written by the patched model. The check fails when the
# committed ones differ.
.PHONY: eco-cases check-eco-cases eco-lanes2
eco-cases: eco-sources
	python3 $(STATUS_ECO)/cases.py

check-eco-cases: eco-cases
	git diff --exit-code --stat -- tests/cases

# The two-lane cases on the patched RTL and bench
eco-lanes2: eco-sources
	RTL_SOURCE=$(STATUS_SRC)/rtl TB_FILE=$(STATUS_SRC)/tb/flinders_cov_tb.sv BUILD_DIR=build/eco_lanes2 \
	  scripts/run_lanes2.sh lanes2_mixed status_lanes2

# The patched RTL, synthesized by the flow's own synthesis settings. Its
# netlist is the reference of the ECO's equivalence check, and its register
# names are the ones that the ECO gives its new cells.
STATUS_SYNTH         := build/eco_synth
STATUS_SYNTH_RESULTS := $(STATUS_SYNTH)/results/ihp-sg13g2/flinders_cov/base
STATUS_ORFS = env -u DESIGN_CONFIG $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(STATUS_SYNTH) \
                RTL_DIR=$(CURDIR)/$(STATUS_SRC)/rtl NUM_CORES=$(NUM_CORES)

.PHONY: eco-synth
eco-synth: $(STATUS_SYNTH_RESULTS)/1_synth.v

$(STATUS_SYNTH_RESULTS)/1_2_yosys.v: $(STATUS_SRC)/patched.sha flow/config.mk constraints/func.sdc
	$(STATUS_ORFS) clean_synth
	$(STATUS_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(STATUS_SYNTH_RESULTS)/1_synth.v: $(STATUS_SYNTH_RESULTS)/1_2_yosys.v flow/netlist.tcl
	NETLIST_ODB=$(STATUS_SYNTH_RESULTS)/1_synth.odb NETLIST_OUT=$@ \
	  $(OPENROAD) flow/netlist.tcl -log $(STATUS_SYNTH)/1_3_netlist.log >/dev/null

# The ECO on release 1.3's final database, as its own flow variant. The taps
# on the banks' and the scaler's limit nets are found again in that
# database's netlist, and compared with the committed list.
STATUS_CONFIG  := signoff/flinders_cov_status.toml
STATUS_RESULTS := $(BUILD)/results/ihp-sg13g2/flinders_cov/status
STATUS_WORK    := $(BUILD)/status
TYPICAL_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: status status-taps status-netlist
status: $(STATUS_RESULTS)/6_final.gds status-report
status-taps: $(STATUS_WORK)/taps.tcl

$(STATUS_WORK)/start.v: $(ECO_RESULTS)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(STATUS_WORK)
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp $(OPENROAD) scripts/write_netlist.tcl > $(STATUS_WORK)/start_netlist.log
	mv $@.tmp $@

$(STATUS_WORK)/taps.tcl: $(STATUS_WORK)/start.v $(STATUS_ECO)/taps.py
	python3 $(STATUS_ECO)/taps.py $< $(TYPICAL_LIB) $@.tmp
	mv $@.tmp $@
	@if cmp -s $@ $(STATUS_ECO)/taps.tcl; then echo "taps: as committed"; \
	  else echo "taps: differ from $(STATUS_ECO)/taps.tcl, the stage uses the ones found here"; fi

STATUS_ENV = ECO_WORK=$(STATUS_WORK) PROJECT_DIR=$(CURDIR) FLOW_SETUP_TCL=flow/setup.tcl FUNC_SDC_FILE=constraints/func.sdc \
             FASTROUTE_TCL=flow/fastroute.tcl FILL_CELLS="$(call config_value,FILL_CELLS)" \
             MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

# Three sessions: the new cells, their placement and routing; extraction and
# the hold of the new inputs; delay cells where needed, and fill. The stage's
# time goes to stage.log.
$(STATUS_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(STATUS_WORK)/taps.tcl $(STATUS_SYNTH_RESULTS)/1_synth.v \
                                $(STATUS_ECO)/eco.tcl $(STATUS_ECO)/common.tcl $(STATUS_ECO)/report.tcl \
                                $(STATUS_ECO)/finish.tcl flow/channels.tcl flow/drivers.tcl
	mkdir -p $(STATUS_RESULTS) $(STATUS_WORK)
	cp $(ECO_RESULTS)/6_final.sdc $(STATUS_RESULTS)/5_route.sdc
	@date +%s > $(STATUS_WORK)/stage_start
	ECO_IN=$< ECO_GUIDES=$(RESULTS)/route.guide ECO_TAPS=$(STATUS_WORK)/taps.tcl \
	  ECO_SYNTH_NETLIST=$(STATUS_SYNTH_RESULTS)/1_synth.v $(STATUS_ENV) \
	  $(OPENROAD) $(STATUS_ECO)/eco.tcl -log $(STATUS_WORK)/eco.log > /dev/null
	REPORT_ODB=$(STATUS_WORK)/status_routed.odb REPORT_LABEL=routed REPORT_PINS=$(STATUS_WORK)/hold_pins.txt \
	  REPORT_SHORT=$(STATUS_WORK)/hold_short_func.txt $(STATUS_ENV) \
	  $(OPENROAD) $(STATUS_ECO)/report.tcl -log $(STATUS_WORK)/report_routed.log > /dev/null
	REPORT_ODB=$(STATUS_WORK)/status_routed.odb REPORT_LABEL=routed_shift REPORT_PINS=$(STATUS_WORK)/hold_pins.txt \
	  REPORT_SHORT=$(STATUS_WORK)/hold_short_shift.txt REPORT_SDC=constraints/shift.sdc REPORT_SPEF=$(STATUS_WORK)/routed.spef \
	  $(STATUS_ENV) $(OPENROAD) $(STATUS_ECO)/report.tcl -log $(STATUS_WORK)/report_routed_shift.log > /dev/null
	sort -u $(STATUS_WORK)/hold_short_func.txt $(STATUS_WORK)/hold_short_shift.txt > $(STATUS_WORK)/hold_short.txt
	ECO_OUT=$@.tmp ECO_OUT_SDC=$(STATUS_RESULTS)/6_1_fill.sdc $(STATUS_ENV) \
	  $(OPENROAD) $(STATUS_ECO)/finish.tcl -log $(STATUS_WORK)/finish.log > /dev/null
	@echo "ECO stage: $$(( ($$(date +%s) - $$(cat $(STATUS_WORK)/stage_start) + 30) / 60 )) minutes" | tee $(STATUS_WORK)/stage.log
	mv $@.tmp $@

# Slack of the start and of the result on the same extraction
.PHONY: status-report
status-report: $(STATUS_WORK)/report_start.log $(STATUS_WORK)/report_final.log $(STATUS_WORK)/report_final_shift.log

$(STATUS_WORK)/report_start.log: $(ECO_RESULTS)/6_final.odb $(STATUS_ECO)/report.tcl
	mkdir -p $(STATUS_WORK)
	REPORT_ODB=$< REPORT_LABEL=start $(STATUS_ENV) $(OPENROAD) $(STATUS_ECO)/report.tcl -log $@.tmp > /dev/null
	mv $@.tmp $@

$(STATUS_WORK)/report_final.log: $(STATUS_RESULTS)/6_1_fill.odb $(STATUS_ECO)/report.tcl
	REPORT_ODB=$< REPORT_LABEL=final REPORT_PINS=$(STATUS_WORK)/hold_pins.txt $(STATUS_ENV) \
	  $(OPENROAD) $(STATUS_ECO)/report.tcl -log $@.tmp > /dev/null
	mv $@.tmp $@

$(STATUS_WORK)/report_final_shift.log: $(STATUS_WORK)/report_final.log
	REPORT_ODB=$(STATUS_RESULTS)/6_1_fill.odb REPORT_LABEL=final_shift REPORT_PINS=$(STATUS_WORK)/hold_pins.txt \
	  REPORT_SDC=constraints/shift.sdc REPORT_SPEF=$(STATUS_WORK)/final.spef $(STATUS_ENV) \
	  $(OPENROAD) $(STATUS_ECO)/report.tcl -log $@.tmp > /dev/null
	mv $@.tmp $@

$(STATUS_RESULTS)/6_final.gds: $(STATUS_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=status do-6_final.sdc do-6_report do-gds

# Netlist of the ECO's layout for the project's simulations
status-netlist: $(STATUS_WORK)/final.v

$(STATUS_WORK)/final.v: $(STATUS_RESULTS)/6_1_fill.odb scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp $(OPENROAD) scripts/write_netlist.tcl > $(STATUS_WORK)/final_netlist.log
	mv $@.tmp $@

# The patched model's own tests
.PHONY: eco-model
eco-model: eco-sources
	python3 -m pytest -q $(STATUS_SRC)/model

# The ECO's function on the patched RTL, as continuous integration runs it
.PHONY: status-function
status-function: eco-sources
	signoff run $(STATUS_CONFIG) --only lock,design,bench --out build/signoff_status_function

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# Groups of spare gates and scan flip-flops placed into release 1.4's final
# database, as flow variant spares. Only the new cells move and only their
# tie nets are routed. The stage's time goes to stage.log.
SPARES_ECO     := eco/spares
SPARES_CONFIG  := signoff/flinders_cov_spares.toml
SPARES_RESULTS := $(BUILD)/results/ihp-sg13g2/flinders_cov/spares
SPARES_WORK    := $(BUILD)/spares

.PHONY: spares spares-netlist
spares: $(SPARES_RESULTS)/6_final.gds

$(SPARES_RESULTS)/6_1_fill.odb: $(STATUS_RESULTS)/6_final.odb $(SPARES_ECO)/spares.tcl $(SPARES_ECO)/mix.tcl \
                                $(STATUS_ECO)/common.tcl flow/channels.tcl
	mkdir -p $(SPARES_RESULTS) $(SPARES_WORK)
	cp $(STATUS_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_route.sdc
	@date +%s > $(SPARES_WORK)/stage_start
	ECO_IN=$< ECO_GUIDES=$(STATUS_WORK)/status.guide ECO_OUT=$@.tmp ECO_OUT_SDC=$(SPARES_RESULTS)/6_1_fill.sdc \
	  $(subst $(STATUS_WORK),$(SPARES_WORK),$(STATUS_ENV)) \
	  $(OPENROAD) $(SPARES_ECO)/spares.tcl -log $(SPARES_WORK)/spares.log > /dev/null
	@echo "Spares stage: $$(( ($$(date +%s) - $$(cat $(SPARES_WORK)/stage_start) + 30) / 60 )) minutes" | tee $(SPARES_WORK)/stage.log
	mv $@.tmp $@

$(SPARES_RESULTS)/6_final.gds: $(SPARES_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=spares do-6_final.sdc do-6_report do-gds

spares-netlist: $(SPARES_WORK)/final.v

$(SPARES_WORK)/final.v: $(SPARES_RESULTS)/6_1_fill.odb scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp $(OPENROAD) scripts/write_netlist.tcl > $(SPARES_WORK)/final_netlist.log
	mv $@.tmp $@

# Place of every standard cell of the spares' layout, and the distance of
# each to the nearest complete group. The check must fail once a group is
# taken out of that list.
SPARES_CELLS    := $(SPARES_WORK)/cells.csv
SPARE_BAD_GROUP ?= g40

.PHONY: spare-reach spare-reach-selftest
$(SPARES_CELLS): $(SPARES_RESULTS)/6_1_fill.odb scripts/cell_places.py
	openroad -python -no_splash -exit scripts/cell_places.py $< $@.tmp > $(SPARES_WORK)/cell_places.log
	mv $@.tmp $@

spare-reach: $(SPARES_CELLS)
	python3 scripts/spare_reach.py $< | tee $(SPARES_WORK)/reach.log

spare-reach-selftest: $(SPARES_CELLS)
	@grep -v "^spare_$(SPARE_BAD_GROUP)_" $< > $(SPARES_WORK)/cells_without_$(SPARE_BAD_GROUP).csv
	@if python3 scripts/spare_reach.py $(SPARES_WORK)/cells_without_$(SPARE_BAD_GROUP).csv \
	  > $(SPARES_WORK)/reach_selftest.log 2>&1; then \
	  cat $(SPARES_WORK)/reach_selftest.log; echo "spare_reach passed the layout without group $(SPARE_BAD_GROUP)"; exit 1; \
	fi
	@grep "^FAIL .* farther than" $(SPARES_WORK)/reach_selftest.log || \
	  { cat $(SPARES_WORK)/reach_selftest.log; echo "spare_reach failed for another reason"; exit 1; }
	@echo "spare_reach failed the layout without group $(SPARE_BAD_GROUP)"

# The scan trace must count a spare flip-flop whose scan enable leaves its
# tie net as functional and off the chains
.PHONY: scan-spares-selftest
scan-spares-selftest: $(SPARES_WORK)/final.v
	@sed 's/^\(    \.SCE(\)spare_g00_tie0_low));$$/\1scan_en));/' $< > $(SPARES_WORK)/final_spare_loose.v
	@cmp -s $< $(SPARES_WORK)/final_spare_loose.v && { echo "scan-spares-selftest: no spare flip-flop changed"; exit 1; } || true
	@python3 scripts/scan_chains.py $(SPARES_WORK)/final_spare_loose.v --header /dev/null > $(SPARES_WORK)/scan_spares_selftest.log
	@grep -q "^scan flops: \([0-9]*\), on chains: \1$$" $(SPARES_WORK)/scan_spares_selftest.log && \
	  { cat $(SPARES_WORK)/scan_spares_selftest.log; echo "scan trace missed the loose spare flip-flop"; exit 1; } || true
	@grep "^scan flops\|^spare flops" $(SPARES_WORK)/scan_spares_selftest.log
	@echo "scan trace counts the loose spare flip-flop off the chains"

# Metal-only change wired from spares, tried on a copy of the spares' layout
# that is not released: the change file's pins are connected, only the
# changed nets are routed again, and the flow extracts and streams the
# result. Its sign-off holds every cell and the fill in place.
METAL_CHANGE  ?= $(SPARES_ECO)/trial.txt
METAL_RESULTS := $(BUILD)/results/ihp-sg13g2/flinders_cov/metal_trial
METAL_WORK    := $(BUILD)/metal_trial

.PHONY: metal-trial
metal-trial: $(METAL_RESULTS)/6_final.gds
	signoff run signoff/flinders_cov_metal_trial.toml --only frozen --out build/signoff_metal_trial -v \
	  > $(METAL_WORK)/frozen.log 2>&1 || { cat $(METAL_WORK)/frozen.log; exit 1; }
	grep -E "frozen|SIGNOFF|nets_rerouted|cells_" $(METAL_WORK)/frozen.log

$(METAL_RESULTS)/6_1_fill.odb: $(SPARES_RESULTS)/6_final.odb $(METAL_CHANGE) $(SPARES_ECO)/metal.tcl
	mkdir -p $(METAL_RESULTS) $(METAL_WORK)
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	@date +%s > $(METAL_WORK)/stage_start
	ECO_IN=$< ECO_GUIDES=$(SPARES_WORK)/spares.guide ECO_CHANGE=$(METAL_CHANGE) ECO_OUT=$@.tmp \
	  ECO_OUT_SDC=$(METAL_RESULTS)/6_1_fill.sdc $(subst $(STATUS_WORK),$(METAL_WORK),$(STATUS_ENV)) \
	  $(OPENROAD) $(SPARES_ECO)/metal.tcl -log $(METAL_WORK)/metal.log > /dev/null
	@echo "Metal change: $$(( ($$(date +%s) - $$(cat $(METAL_WORK)/stage_start) + 30) / 60 )) minutes" | tee $(METAL_WORK)/stage.log
	mv $@.tmp $@

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=metal_trial do-6_final.sdc do-6_report do-gds

# The spares' configuration's lock and design, as continuous integration
# runs them
.PHONY: spares-function
spares-function: eco-sources
	signoff run $(SPARES_CONFIG) --only lock,design --out build/signoff_spares_function

# ------------------------------------------------------------------------------
# Metal-only change: input-held flag
# ------------------------------------------------------------------------------

# Status bit 45 becomes the sticky flag input_held, set in every core cycle in
# which a snapshot beat is offered while both halves of the snapshot buffer
# hold stored snapshots. The change stacks on release 1.4's patched copy: the
# patches in eco/input_held are applied to a copy of build/eco_src in
# build/held_src, which is rebuilt only when that copy or a patch changes.
HELD_ECO     := eco/input_held
HELD_SRC     := build/held_src
HELD_PATCHES := $(wildcard $(HELD_ECO)/*.patch)
HELD_CONFIG  := signoff/flinders_cov_input_held.toml

.PHONY: held-sources
held-sources: $(HELD_SRC)/patched.sha

$(HELD_SRC)/patched.sha: $(STATUS_SRC)/patched.sha FORCE
	@mkdir -p $(HELD_SRC)
	@sha256sum $(STATUS_SRC)/rtl/*.sv $(STATUS_SRC)/tb/flinders_cov_tb.sv $(STATUS_SRC)/model/*.py \
	  $(HELD_PATCHES) | sha256sum > $@.new
	@if [ -f $@ ] && cmp -s $@.new $@; then rm -f $@.new; else \
	  rm -rf $(HELD_SRC)/rtl $(HELD_SRC)/tb $(HELD_SRC)/model; \
	  mkdir -p $(HELD_SRC)/rtl $(HELD_SRC)/tb $(HELD_SRC)/model; \
	  cp $(STATUS_SRC)/rtl/*.sv $(HELD_SRC)/rtl/; cp $(STATUS_SRC)/tb/flinders_cov_tb.sv $(HELD_SRC)/tb/; \
	  cp $(STATUS_SRC)/model/*.py $(HELD_SRC)/model/; \
	  for patch in $(HELD_PATCHES); do patch --batch -s -p1 -d $(HELD_SRC) < $$patch; done; \
	  mv $@.new $@; echo "$(HELD_SRC): patches applied"; fi

# Cases of the flag, written by the patched model. The check fails when the
# committed ones differ, and on case files that are not committed.
.PHONY: held-cases check-held-cases held-model held-lanes2 held-function
held-cases: held-sources
	python3 $(HELD_ECO)/cases.py

check-held-cases: held-cases
	git diff --exit-code --stat -- tests/cases
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases); \
	  if [ -n "$$untracked" ]; then echo "not committed:"; echo "$$untracked"; exit 1; fi

# The patched model's own tests
held-model: held-sources
	python3 -m pytest -q $(HELD_SRC)/model

# The two-lane cases on the patched RTL and bench
held-lanes2: held-sources
	RTL_SOURCE=$(HELD_SRC)/rtl TB_FILE=$(HELD_SRC)/tb/flinders_cov_tb.sv BUILD_DIR=build/held_lanes2 \
	  scripts/run_lanes2.sh lanes2_mixed status_lanes2 held_lanes2

# The flag's configuration's lock and design, as continuous integration
# runs them. Its bench, coverage and mutants run in make signoff.
held-function: held-sources
	signoff run $(HELD_CONFIG) --only lock,design --out build/signoff_held_function

# The sticky flags of the patched RTL, proved by SymbiYosys: an event in the
# cycle of a clear sets the flag again. The self-test gives the clear of
# input_held priority in a copy of the RTL, and the proof must then fail on
# that assertion, not on a tool or parse error.
HELD_PRIORITY     := build/held_priority
HELD_PRIORITY_BAD := build/held_priority_bad
HELD_CLEAR_FIRST  := input_held <= clear ? 1'b0 : (input_held | held_off);

.PHONY: held-priority held-priority-selftest
held-priority: held-sources
	HELD_RTL=$(HELD_SRC)/rtl sby -f -d $(HELD_PRIORITY) $(HELD_ECO)/priority.sby > /dev/null || \
	  { grep "summary:\|DONE" $(HELD_PRIORITY)/logfile.txt; exit 1; }
	@grep "DONE (PASS" $(HELD_PRIORITY)/logfile.txt

held-priority-selftest: held-sources
	rm -rf $(HELD_PRIORITY_BAD)
	mkdir -p $(HELD_PRIORITY_BAD)
	cp -r $(HELD_SRC)/rtl $(HELD_PRIORITY_BAD)/rtl
	sed -i "s/input_held <= (clear ? 1'b0 : input_held) | held_off;/$(HELD_CLEAR_FIRST)/" \
	  $(HELD_PRIORITY_BAD)/rtl/core_control.sv
	@grep -qF "$(HELD_CLEAR_FIRST)" $(HELD_PRIORITY_BAD)/rtl/core_control.sv || \
	  { echo "sed did not change the priority of input_held"; exit 1; }
	@if HELD_RTL=$(HELD_PRIORITY_BAD)/rtl sby -f -d $(HELD_PRIORITY_BAD)/sby $(HELD_ECO)/priority.sby \
	  > /dev/null; then \
	  echo "priority proof passed input_held with the clear first"; exit 1; \
	fi
	@grep "DONE (FAIL" $(HELD_PRIORITY_BAD)/sby/logfile.txt && \
	  grep "failed assertion .*u_input_held_check\.set_wins" $(HELD_PRIORITY_BAD)/sby/logfile.txt || \
	  { grep "summary:\|DONE" $(HELD_PRIORITY_BAD)/sby/logfile.txt; echo "priority proof failed for another reason"; exit 1; }
	@echo "priority proof failed input_held with the clear first"

# The patched RTL of the flag, synthesized by the flow's own settings. Its
# netlist is the reference of the change's equivalence check.
HELD_SYNTH         := build/held_synth
HELD_SYNTH_RESULTS := $(HELD_SYNTH)/results/ihp-sg13g2/flinders_cov/base
HELD_ORFS = env -u DESIGN_CONFIG $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(HELD_SYNTH) \
              RTL_DIR=$(CURDIR)/$(HELD_SRC)/rtl NUM_CORES=$(NUM_CORES)

.PHONY: held-synth
held-synth: $(HELD_SYNTH_RESULTS)/1_synth.v

$(HELD_SYNTH_RESULTS)/1_2_yosys.v: $(HELD_SRC)/patched.sha flow/config.mk constraints/func.sdc
	$(HELD_ORFS) clean_synth
	$(HELD_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(HELD_SYNTH_RESULTS)/1_synth.v: $(HELD_SYNTH_RESULTS)/1_2_yosys.v flow/netlist.tcl
	NETLIST_ODB=$(HELD_SYNTH_RESULTS)/1_synth.odb NETLIST_OUT=$@ \
	  $(OPENROAD) flow/netlist.tcl -log $(HELD_SYNTH)/1_3_netlist.log >/dev/null

# The change on release 1.5's final database, as flow variant input_held.
# Only the changed nets are routed again, with guides on Metal2 to Metal4,
# so that Via4 and the layers above keep release 1.5's masks.
HELD_CHANGE  := $(HELD_ECO)/change.txt
HELD_RESULTS := $(BUILD)/results/ihp-sg13g2/flinders_cov/input_held
HELD_WORK    := $(BUILD)/input_held

.PHONY: input-held input-held-netlist
input-held: $(HELD_RESULTS)/6_final.gds

$(HELD_RESULTS)/6_1_fill.odb: $(SPARES_RESULTS)/6_final.odb $(HELD_CHANGE) $(SPARES_ECO)/metal.tcl
	mkdir -p $(HELD_RESULTS) $(HELD_WORK)
	cp $(SPARES_RESULTS)/6_final.sdc $(HELD_RESULTS)/5_route.sdc
	@date +%s > $(HELD_WORK)/stage_start
	ECO_IN=$< ECO_GUIDES=$(SPARES_WORK)/spares.guide ECO_CHANGE=$(HELD_CHANGE) ECO_OUT=$@.tmp \
	  ECO_OUT_SDC=$(HELD_RESULTS)/6_1_fill.sdc ECO_TOP_LAYER=Metal4 $(subst $(STATUS_WORK),$(HELD_WORK),$(STATUS_ENV)) \
	  $(OPENROAD) $(SPARES_ECO)/metal.tcl -log $(HELD_WORK)/metal.log > /dev/null
	@echo "Input-held change: $$(( ($$(date +%s) - $$(cat $(HELD_WORK)/stage_start) + 30) / 60 )) minutes" | tee $(HELD_WORK)/stage.log
	mv $@.tmp $@

$(HELD_RESULTS)/6_final.gds: $(HELD_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=input_held do-6_final.sdc do-6_report do-gds

input-held-netlist: $(HELD_WORK)/final.v

$(HELD_WORK)/final.v: $(HELD_RESULTS)/6_1_fill.odb scripts/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp $(OPENROAD) scripts/write_netlist.tcl > $(HELD_WORK)/final_netlist.log
	mv $@.tmp $@

# Slew at slow of the change's new and tapped nets, on the parasitics of
# the last sign-off run of the change (or of SLEWS_DATABASE's own run)
SLEWS_DATABASE ?= $(HELD_RESULTS)/6_final.odb
SLEWS_SPEF     ?= build/signoff/flinders_cov_input_held/parasitics/slow_1p08V_125C.spef
SLEWS_NETS     := net109 u_accumulation.u_buffer.full[0] u_accumulation.u_buffer.full[1] held_snap_full held_event \
                  held_event_n held_event_core _026185_ held_flag_next input_held input_held_n input_held_status \
                  status_eco_inv_2_net held_hold_next status_hold_45 status_eco_split_net25159 held_copy_next \
                  status_copy_45 status_copy_45_repeat net2 _070661_ held_ring_next held_scan_enable_core \
                  held_scan_enable_status

.PHONY: held-slews
held-slews:
	SLEWS_CORNER=slow SLEWS_SDC=constraints/func.sdc SLEWS_SPEF=$(SLEWS_SPEF) SLEWS_ODB=$(SLEWS_DATABASE) \
	  SLEWS_NETS="$(SLEWS_NETS)" FLOW_SETUP_TCL=flow/setup.tcl PROJECT_DIR=$(CURDIR) \
	  $(OPENROAD) $(HELD_ECO)/slews.tcl -log $(HELD_WORK)/slews.log > /dev/null
	grep "^SLEW" $(HELD_WORK)/slews.log

# Layers whose shapes differ between release 1.5's layout and release
# 1.6's, each a mask to make again. The comparison must fail on a via that
# it can't place on a layer.
HELD_MASKS    := $(BUILD)/held_masks
MASK_BAD_CASE := tests/cases/mask_layers_bad

.PHONY: held-masks held-masks-selftest
$(HELD_MASKS)/%.def: $(BUILD)/results/ihp-sg13g2/flinders_cov/%/6_final.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $@.tmp > $(HELD_MASKS)/write_$*.tcl
	$(OPENROAD) $(HELD_MASKS)/write_$*.tcl > $(HELD_MASKS)/write_$*.log
	mv $@.tmp $@

held-masks: $(HELD_MASKS)/spares.def $(HELD_MASKS)/input_held.def scripts/mask_layers.py
	python3 scripts/mask_layers.py $(HELD_MASKS)/spares.def $(HELD_MASKS)/input_held.def | tee $(HELD_MASKS)/masks.log

held-masks-selftest:
	@mkdir -p $(HELD_MASKS)
	@if python3 scripts/mask_layers.py $(MASK_BAD_CASE)/before.def $(MASK_BAD_CASE)/after.def \
	  > $(HELD_MASKS)/selftest.log 2>&1; then \
	  cat $(HELD_MASKS)/selftest.log; echo "mask_layers passed $(MASK_BAD_CASE)"; exit 1; \
	fi
	@grep "^FAIL via via_other_name" $(HELD_MASKS)/selftest.log || \
	  { cat $(HELD_MASKS)/selftest.log; echo "mask_layers failed for another reason"; exit 1; }
	@echo "mask_layers failed $(MASK_BAD_CASE) on its unknown via"

# Groups still complete on release 1.6's layout, every cell tied off, and
# the distance of every standard cell to the nearest of them. The reach is
# reported there, not checked.
HELD_REACH := $(BUILD)/held_reach

.PHONY: held-reach
$(HELD_REACH)/cells.csv: $(HELD_RESULTS)/6_1_fill.odb scripts/cell_places.py
	@mkdir -p $(@D)
	openroad -python -no_splash -exit scripts/cell_places.py $< $@.tmp > $(HELD_REACH)/cell_places.log
	mv $@.tmp $@

$(HELD_REACH)/spares.csv: $(HELD_RESULTS)/6_1_fill.odb scripts/handoff_spares.tcl eco/spares/mix.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_OUT=$@.tmp openroad -no_splash -exit scripts/handoff_spares.tcl > $(HELD_REACH)/spares.log
	mv $@.tmp $@

held-reach: $(HELD_REACH)/cells.csv $(HELD_REACH)/spares.csv
	python3 scripts/spare_reach.py $< --spare-list $(HELD_REACH)/spares.csv --report | tee $(HELD_REACH)/reach.log

# Status bit 45 read through the ring after both resets must be known, and
# unknown once the flag's flip-flop loses its reset
.PHONY: four-state-held four-state-held-selftest
four-state-held: $(HELD_WORK)/final.v
	scripts/four_state.sh --netlist $< --status-bit 45

four-state-held-selftest: $(HELD_WORK)/final.v
	@if scripts/four_state.sh --netlist $< --status-bit 45 --break-cell spare_g03_flop0 \
	  > $(HELD_WORK)/four_state_selftest.log 2>&1; then \
	  cat $(HELD_WORK)/four_state_selftest.log; echo "four_state passed the flag without its reset"; exit 1; \
	fi
	@grep "^FAIL status bit 45: x" $(HELD_WORK)/four_state_selftest.log || \
	  { cat $(HELD_WORK)/four_state_selftest.log; echo "four_state failed for another reason"; exit 1; }
	@echo "four_state failed the flag without its reset"

# ------------------------------------------------------------------------------
# Macro edges
# ------------------------------------------------------------------------------

# The sign-off command's DRC takes the kit's SRAMs as black boxes, so rules
# between two macros, or between a macro's drawn shapes and the block's, go
# unseen there. The kit's decks run on strips along every macro edge of each
# layout instead, against the same strips of each macro alone.
MACRO_EDGES     := build/macro_edges
MACRO_EDGE_GDS  := $(ECO_RESULTS)/6_final.gds $(STATUS_RESULTS)/6_final.gds $(SPARES_RESULTS)/6_final.gds \
                   $(HELD_RESULTS)/6_final.gds
MACRO_EDGE_JOBS ?= $(NUM_CORES)

.PHONY: macro-edges macro-edges-selftest
macro-edges: $(foreach gds,$(MACRO_EDGE_GDS),$(MACRO_EDGES)/$(notdir $(patsubst %/,%,$(dir $(gds))))/summary.txt)
	@cat $^

$(MACRO_EDGES)/%/summary.txt: $(BUILD)/results/ihp-sg13g2/flinders_cov/%/6_final.gds scripts/macro_edge_drc.py
	rm -rf $(MACRO_EDGES)/$*
	$(PYTHON_EXE) scripts/macro_edge_drc.py $< $(MACRO_EDGES)/$* --jobs $(MACRO_EDGE_JOBS) > $(MACRO_EDGES)/$*.log 2>&1 || \
	  { cat $(MACRO_EDGES)/$*.log; rm -f $@; exit 1; }

# Abutted bank and table macros, as the floorplan leaves them, must fail on
# the rules that they break, and the same pairs 2 um apart must pass
macro-edges-selftest: tests/cases/macro_edges/pairs.py scripts/macro_edge_drc.py
	@rm -rf $(MACRO_EDGES)/selftest && mkdir -p $(MACRO_EDGES)/selftest
	$(PYTHON_EXE) tests/cases/macro_edges/pairs.py 0 $(MACRO_EDGES)/selftest/abutted.gds
	$(PYTHON_EXE) tests/cases/macro_edges/pairs.py 2 $(MACRO_EDGES)/selftest/spaced.gds
	@if $(PYTHON_EXE) scripts/macro_edge_drc.py $(MACRO_EDGES)/selftest/abutted.gds $(MACRO_EDGES)/selftest/abutted \
	  --jobs $(MACRO_EDGE_JOBS) > $(MACRO_EDGES)/selftest/abutted.log 2>&1; then \
	  cat $(MACRO_EDGES)/selftest/abutted.log; echo "macro_edge_drc passed abutted macros"; exit 1; \
	fi
	@for rule in NW.b M1.b M2.b; do \
	  grep "^FAIL rule/$$rule:" $(MACRO_EDGES)/selftest/abutted.log || \
	    { cat $(MACRO_EDGES)/selftest/abutted.log; echo "macro_edge_drc did not fail $$rule"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/macro_edge_drc.py $(MACRO_EDGES)/selftest/spaced.gds $(MACRO_EDGES)/selftest/spaced \
	  --jobs $(MACRO_EDGE_JOBS) > $(MACRO_EDGES)/selftest/spaced.log 2>&1 || \
	  { cat $(MACRO_EDGES)/selftest/spaced.log; echo "macro_edge_drc failed macros 2 um apart"; exit 1; }
	@tail -n 1 $(MACRO_EDGES)/selftest/spaced.log
	@echo "macro_edge_drc failed abutted macros on NW.b, M1.b and M2.b and passed them 2 um apart"

# Every result from the checkout to the four layouts, then the sign-off
# command on each, release 1.6's layout once more with the kit's extra rules
# (release 1.7), and the project's own checks, the kit's decks along the
# macro edges among them. Each sign-off starts as soon as its layout is
# built. At most three run side by side, with one flow stage, to stay within
# the machine's memory. Each step is run even if one before it fails, and the
# target fails if any did.
SIGNOFF_LOGS := build/signoff_release_1.3.log build/signoff_release_1.4.log build/signoff_release_1.5.log \
                build/signoff_release_1.6.log build/signoff_release_1.7.log

.PHONY: signoff
signoff: eco $(RESULTS)/1_synth.v
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) > build/signoff_release_1.3.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory status $(STATUS_WORK)/final.v || status=1; \
	signoff run $(STATUS_CONFIG) > build/signoff_release_1.4.log 2>&1 & flags=$$!; \
	$(MAKE) --no-print-directory spares $(SPARES_WORK)/final.v $(SPARES_CELLS) || status=1; \
	wait $$main || status=1; \
	signoff run $(SPARES_CONFIG) > build/signoff_release_1.5.log 2>&1 & spares=$$!; \
	$(MAKE) --no-print-directory held-synth input-held input-held-netlist handoff-frozen || status=1; \
	wait $$flags || status=1; \
	signoff run $(HELD_CONFIG) > build/signoff_release_1.6.log 2>&1 & held=$$!; \
	signoff run $(HANDOFF_CONFIG) > build/signoff_release_1.7.log 2>&1 & handoff=$$!; \
	scripts/scan_shift.sh || status=1; \
	scripts/four_state.sh || status=1; \
	python3 scripts/table_reset.py || status=1; \
	scripts/scan_shift.sh --netlist $(STATUS_WORK)/final.v || status=1; \
	scripts/four_state.sh --netlist $(STATUS_WORK)/final.v || status=1; \
	python3 scripts/table_reset.py --rtl $(STATUS_SRC)/rtl --out build/table_reset_status || status=1; \
	scripts/scan_shift.sh --netlist $(SPARES_WORK)/final.v || status=1; \
	scripts/four_state.sh --netlist $(SPARES_WORK)/final.v || status=1; \
	scripts/scan_shift.sh --netlist $(HELD_WORK)/final.v || status=1; \
	$(MAKE) --no-print-directory four-state-held four-state-held-selftest || status=1; \
	python3 scripts/table_reset.py --rtl $(HELD_SRC)/rtl --out build/table_reset_held || status=1; \
	$(MAKE) --no-print-directory spare-reach spare-reach-selftest held-reach held-masks held-masks-selftest || status=1; \
	$(MAKE) --no-print-directory metal-trial || status=1; \
	$(MAKE) --no-print-directory macro-edges macro-edges-selftest || status=1; \
	wait $$spares || status=1; \
	wait $$held || status=1; \
	wait $$handoff || status=1; \
	for log in $(SIGNOFF_LOGS); do echo "== $$log"; cat $$log; done; \
	exit $$status

# The test command of continuous integration
ci: check-cases model table-reset table-reset-selftest rc-fit-selftest cell-table-selftest lanes2 signoff-function ci-flow \
    check-eco-cases eco-model eco-lanes2 status-function spares-function held-model check-held-cases held-function \
    held-priority held-priority-selftest handoff-function handoff-antenna-selftest

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)

include handoff.mk
