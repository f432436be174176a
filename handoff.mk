# ==============================================================================
# handoff.mk  -  views of the block for chip integration
# ==============================================================================

# Release 1.6's layout, the input-held change wired from spares. The stage's
# own section of the Makefile may define the folder first.
HELD_RESULTS ?= $(BUILD)/results/ihp-sg13g2/flinders_cov/input_held

HANDOFF_ODB        ?= $(HELD_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(HELD_RESULTS)/6_final.gds
HANDOFF_DIR        ?= build/handoff
HANDOFF_EXTRACTION ?= rcx

HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD := openroad -threads 4 -no_splash -exit

# The views follow the database and the stream by their absolute paths, so
# that make sees no rule for them and never runs the flow from here
HANDOFF_DATABASE := $(abspath $(if $(findstring /,$(HANDOFF_ODB)),$(HANDOFF_ODB),$(RESULTS)/$(HANDOFF_ODB)))
HANDOFF_STREAM   := $(abspath $(HANDOFF_GDS))

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

HANDOFF_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The SRAM views name their fast corner after -55 C, the cells after -40 C
HANDOFF_LIBERTY_slow := $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
HANDOFF_LIBERTY_fast := $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# The kit's extraction rules hold one nominal model (index 0). Sign-off
# scales every capacitance of that model by the spread of the kit's other
# rule sets, 1.12 at the slow corner and 0.88 at the fast one, and so do the
# views, to carry the parasitics that each corner was signed off with.
HANDOFF_RCX_MODEL_slow := 0
HANDOFF_RCX_MODEL_fast := 0
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_fast := 0.88

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Parasitics come before the models and constraints that read them, and the
# stream, a later step of the flow than the database, comes last
HANDOFF_ANTENNA_TABLE = $(HANDOFF_DIR)/flinders_cov_antenna.csv
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/flinders_cov,.lef _antenna.csv .v _pins.csv _spares.csv \
                   _slow.spef _fast.spef _slow.lib _fast.lib _func.sdc _shift.sdc .gds)

.PHONY: handoff handoff-check handoff-check-selftest
handoff: $(HANDOFF_VIEWS)

# One OpenROAD session at a time, to keep within four threads
.NOTPARALLEL: handoff

$(HANDOFF_DIR)/flinders_cov.gds: $(HANDOFF_STREAM)
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# One script on the database into the target, with its own log
define handoff_database_script
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_OUT=$@.tmp $(HANDOFF_OPENROAD) scripts/handoff_$(1).tcl \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	mv $@.tmp $@
endef

# The abstract as OpenROAD writes it, then the antenna model of each signal
# pin from the same database, with the table of each pin's figures
$(HANDOFF_LOGS)/abstract.lef: $(HANDOFF_DATABASE) scripts/handoff_lef.tcl
	$(call handoff_database_script,lef)

$(HANDOFF_DIR)/flinders_cov.lef: $(HANDOFF_LOGS)/abstract.lef $(HANDOFF_DATABASE) scripts/handoff_antenna.py
	HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_LEF=$< HANDOFF_OUT=$@.tmp HANDOFF_TABLE=$(HANDOFF_ANTENNA_TABLE).tmp \
	  openroad -python -no_splash -exit scripts/handoff_antenna.py \
	  > $(HANDOFF_LOGS)/antenna.log 2>&1 || { grep -v ORD-0039 $(HANDOFF_LOGS)/antenna.log | tail -n 20; exit 1; }
	mv $(HANDOFF_ANTENNA_TABLE).tmp $(HANDOFF_ANTENNA_TABLE)
	mv $@.tmp $@

$(HANDOFF_ANTENNA_TABLE): $(HANDOFF_DIR)/flinders_cov.lef
	@test -s $@ || { echo "$@ was not written with the abstract"; exit 1; }

$(HANDOFF_DIR)/flinders_cov.v: $(HANDOFF_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	NETLIST_ODB=$< NETLIST_FILE=$@.tmp $(HANDOFF_OPENROAD) scripts/write_netlist.tcl \
	  > $(HANDOFF_LOGS)/netlist.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/netlist.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/flinders_cov_pins.csv: $(HANDOFF_DATABASE) scripts/handoff_pins.tcl flow/setup.tcl
	$(call handoff_database_script,pins)

$(HANDOFF_DIR)/flinders_cov_spares.csv: $(HANDOFF_DATABASE) scripts/handoff_spares.tcl eco/spares/mix.tcl
	$(call handoff_database_script,spares)

# Placement estimates stand in for extraction only in tests of a database
# without routing, and never in the views themselves
$(HANDOFF_DIR)/flinders_cov_%.spef: $(HANDOFF_DATABASE) scripts/handoff_spef.tcl
	@case "$(HANDOFF_EXTRACTION)" in \
	  rcx) ;; \
	  placement) test "$(abspath $(HANDOFF_DIR))" != "$(abspath build/handoff)" || \
	    { echo "placement parasitics are for tests, not for $(HANDOFF_DIR)"; exit 1; } ;; \
	  *) echo "HANDOFF_EXTRACTION is rcx or placement, not $(HANDOFF_EXTRACTION)"; exit 1 ;; \
	esac
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_OUT=$@.tmp HANDOFF_CORNER=$* HANDOFF_EXTRACTION=$(HANDOFF_EXTRACTION) \
	  HANDOFF_RCX_MODEL=$(HANDOFF_RCX_MODEL_$*) HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) \
	  HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_spef.tcl \
	  > $(HANDOFF_LOGS)/spef_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/spef_$*.log; exit 1; }
	mv $@.tmp $@

$(HANDOFF_DIR)/flinders_cov_%.lib: $(HANDOFF_DIR)/flinders_cov_%.spef $(HANDOFF_DATABASE) \
                                   scripts/handoff_liberty.tcl scripts/handoff_model_sdc.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_OUT=$@.tmp HANDOFF_CORNER=$* HANDOFF_SPEF=$< \
	  HANDOFF_SDC=constraints/func.sdc HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl \
	  > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }
	mv $@.tmp $@

# Each mode is written on both corners, then read back alone in a fresh
# session without the project's SDC procedures
$(HANDOFF_DIR)/flinders_cov_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/flinders_cov_slow.spef \
                                   $(HANDOFF_DIR)/flinders_cov_fast.spef $(HANDOFF_DATABASE) \
                                   scripts/handoff_sdc.tcl scripts/handoff_read_sdc.tcl scripts/read_layout.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_OUT=$@.tmp HANDOFF_SDC=$< \
	  HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/flinders_cov_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/flinders_cov_fast.spef \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_SDC=$@.tmp $(HANDOFF_OPENROAD) scripts/handoff_read_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc_$*_read.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/sdc_$*_read.log; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The saturation flags, the spares and the input-held change keep the
# floorplan, so the abstract and pin order must equal those of release
# 1.3's layout, written by the same scripts
HANDOFF_START_DIR := build/handoff_start

.PHONY: handoff-compare
handoff-compare: $(HANDOFF_DIR)/flinders_cov.lef $(HANDOFF_DIR)/flinders_cov_pins.csv
	$(MAKE) --no-print-directory HANDOFF_DIR=$(HANDOFF_START_DIR) HANDOFF_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) \
	  HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds $(HANDOFF_START_DIR)/flinders_cov.lef $(HANDOFF_START_DIR)/flinders_cov_pins.csv
	@status=0; \
	for view in flinders_cov.lef flinders_cov_pins.csv; do \
	  if cmp -s $(HANDOFF_START_DIR)/$$view $(HANDOFF_DIR)/$$view; then echo "PASS $$view equals release 1.3's"; \
	  elif [ $$view = flinders_cov.lef ] && \
	       cmp -s <(grep -v ANTENNA $(HANDOFF_START_DIR)/$$view) <(grep -v ANTENNA $(HANDOFF_DIR)/$$view); then \
	    echo "PASS $$view equals release 1.3's but for its antenna statements"; \
	  else echo "FAIL $$view differs from release 1.3's"; status=1; fi; \
	done; \
	exit $$status

# The views are held to each other and to the database's pins and instances,
# and the plain SDC of each mode must read back
HANDOFF_LAYOUT := $(HANDOFF_LOGS)/layout.txt

$(HANDOFF_LAYOUT): $(HANDOFF_DATABASE) scripts/handoff_layout.tcl flow/setup.tcl
	$(call handoff_database_script,layout)

# The models' arcs are held to the sign-off's timing of the same arcs, on
# the command's own copy of the layout and its parasitics. Release 1.7's
# configuration judges release 1.6's layout, so no other layout has them.
HANDOFF_SIGNOFF        := build/handoff_signoff
HANDOFF_SIGNOFF_LAYOUT := $(abspath $(HELD_RESULTS)/6_final.odb)
HANDOFF_SIGNOFF_slow   := slow_1p08V_125C
HANDOFF_SIGNOFF_fast   := fast_1p32V_m40C
HANDOFF_ARCS           := $(HANDOFF_LOGS)/signoff_arcs_slow.txt $(HANDOFF_LOGS)/signoff_arcs_fast.txt

$(HANDOFF_SIGNOFF)/extracted: $(HANDOFF_DATABASE)
	@test "$(HANDOFF_DATABASE)" = "$(HANDOFF_SIGNOFF_LAYOUT)" || \
	  { echo "$(HANDOFF_CONFIG) judges $(HANDOFF_SIGNOFF_LAYOUT), not $(HANDOFF_DATABASE)"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	signoff run $(HANDOFF_CONFIG) --only parasitics --out $(HANDOFF_SIGNOFF) > $(HANDOFF_LOGS)/signoff_parasitics.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/signoff_parasitics.log; exit 1; }
	touch $@

$(HANDOFF_LOGS)/signoff_arcs_%.txt: $(HANDOFF_SIGNOFF)/extracted scripts/handoff_arcs.tcl scripts/handoff_model_sdc.tcl \
                                    constraints/func.sdc
	HANDOFF_SIGNOFF_ODB=$(HANDOFF_SIGNOFF)/layout/final.odb \
	  HANDOFF_SIGNOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_$*).spef \
	  HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$*)" HANDOFF_SDC=constraints/func.sdc \
	  HANDOFF_ARC_CLOCK=core_clk HANDOFF_ARC_OUTPUT=mat_valid HANDOFF_ARC_INPUT='snap_data[0]' \
	  HANDOFF_OUT=$@.tmp \
	  $(HANDOFF_OPENROAD) scripts/handoff_arcs.tcl > $(HANDOFF_LOGS)/signoff_arcs_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/signoff_arcs_$*.log; exit 1; }
	mv $@.tmp $@

handoff-check: $(HANDOFF_LAYOUT) $(HANDOFF_ARCS)
	@status=0; \
	$(PYTHON_EXE) scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_LAYOUT) --arcs $(HANDOFF_LOGS) || status=1; \
	for mode in func shift; do \
	  HANDOFF_ODB=$(HANDOFF_DATABASE) HANDOFF_SDC=$(HANDOFF_DIR)/flinders_cov_$$mode.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_read_sdc.tcl > $(HANDOFF_LOGS)/read_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(HANDOFF_LOGS)/read_$$mode.log || \
	    { echo "FAIL flinders_cov_$$mode.sdc: no read-back, see $(HANDOFF_LOGS)/read_$$mode.log"; status=1; }; \
	done; \
	exit $$status

# The check must fail on each damaged copy of the views
HANDOFF_BAD := build/handoff_test/bad

handoff-check-selftest: $(HANDOFF_LAYOUT) $(HANDOFF_ARCS)
	$(PYTHON_EXE) scripts/handoff_selftest.py $(HANDOFF_DIR) $(HANDOFF_LAYOUT) $(HANDOFF_BAD) $(HANDOFF_LOGS)

# The antenna cases need only an abstract and a netlist, so continuous
# integration runs them on a two-pin case
HANDOFF_ANTENNA_CASE := tests/cases/handoff_antenna

.PHONY: handoff-antenna-selftest
handoff-antenna-selftest:
	$(PYTHON_EXE) scripts/handoff_selftest.py --antenna $(HANDOFF_ANTENNA_CASE) build/handoff_test/antenna

# ------------------------------------------------------------------------------
# Chip trial
# ------------------------------------------------------------------------------

# The abstract on trial and the pins of its antenna cases. Without a pin
# name the script takes the input with the smallest gate area and the
# output with the smallest diffusion area of the abstract.
CHIP_TRIAL_LEF    ?= build/handoff/flinders_cov.lef
CHIP_TRIAL_INPUT  ?=
CHIP_TRIAL_OUTPUT ?=
CHIP_TRIAL_DIR    := build/chip_trial
CHIP_TRIAL_LOG    := $(CHIP_TRIAL_DIR)/chip_trial.log

# Each item must print exactly one line, and the target fails on a FAIL
# line or a missing one
CHIP_TRIAL_ITEMS := routing_pins routing_violations antenna_top antenna_input_0.9x antenna_input_1.1x \
                    antenna_input_diode antenna_input_stripped antenna_output antenna_output_stripped \
                    supply_VDD supply_VSS

.PHONY: chip-trial
chip-trial: $(CHIP_TRIAL_LEF)
	@test -s $(CHIP_TRIAL_LEF) || { echo "no abstract at $(CHIP_TRIAL_LEF)"; exit 1; }
	@mkdir -p $(CHIP_TRIAL_DIR)
	@start=$$(date +%s); status=0; \
	CHIP_TRIAL_LEF=$(abspath $(CHIP_TRIAL_LEF)) CHIP_TRIAL_DIR=$(CHIP_TRIAL_DIR) \
	  CHIP_TRIAL_INPUT='$(CHIP_TRIAL_INPUT)' CHIP_TRIAL_OUTPUT='$(CHIP_TRIAL_OUTPUT)' \
	  openroad -threads 4 -no_splash -exit scripts/chip_trial.tcl > $(CHIP_TRIAL_LOG) 2>&1 || \
	  { tail -n 20 $(CHIP_TRIAL_LOG); status=1; }; \
	grep -E "^(PASS|FAIL) " $(CHIP_TRIAL_LOG) || true; \
	for item in $(CHIP_TRIAL_ITEMS); do \
	  lines=$$(awk -v item="$$item:" '($$1 == "PASS" || $$1 == "FAIL") && $$2 == item' $(CHIP_TRIAL_LOG) | wc -l); \
	  if [ "$$lines" != 1 ]; then echo "FAIL $$item: $$lines lines in $(CHIP_TRIAL_LOG)"; status=1; fi; \
	done; \
	if grep -q "^FAIL " $(CHIP_TRIAL_LOG); then status=1; fi; \
	echo "Chip trial of $(CHIP_TRIAL_LEF): $$(( $$(date +%s) - start )) s, log in $(CHIP_TRIAL_LOG)"; \
	exit $$status

# ------------------------------------------------------------------------------
# Release 1.7
# ------------------------------------------------------------------------------

# The sign-off of release 1.7 holds release 1.6's layout to its final
# database as written to DEF for the mask comparison. The database itself
# can't be the start, since the command refuses a start equal to the final
# layout's file.
HANDOFF_CONFIG := signoff/flinders_cov_handoff.toml

.PHONY: handoff-frozen
handoff-frozen: $(HELD_MASKS)/input_held.def

# The configuration's lock and design, as continuous integration runs them
.PHONY: handoff-function
handoff-function: held-sources
	signoff run $(HANDOFF_CONFIG) --only lock,design --out build/signoff_handoff_function

# ------------------------------------------------------------------------------
# Fill trial
# ------------------------------------------------------------------------------

# A filled copy of release 1.6's layout, judged for density, DRC, LVS and
# timing. The release stream itself stays unfilled.
FILL_TRIAL  := build/fill_trial
FILL_SOURCE  = $(HELD_RESULTS)/6_final.gds
FILL_ODB     = $(HELD_RESULTS)/6_final.odb
FILL_GDS    := $(FILL_TRIAL)/flinders_cov_filled.gds
FILL_CONFIG := signoff/flinders_cov_fill.toml

# The kit's filler on a copy of release 1.6's stream, which is never written.
# The trial fails unless every filled layer gains fill, the SRAM outlines
# stay clear on Activ, GatPoly and Metal1 to Metal4, and no fill lies within
# 1 um of the die edge. The Activ and GatPoly step takes about 11 minutes and
# 12 GB.
.PHONY: fill-trial
fill-trial:
	@test -f $(FILL_SOURCE) || { echo "$(FILL_SOURCE) is missing"; exit 1; }
	$(PYTHON_EXE) scripts/fill_trial.py fill --gds $(FILL_SOURCE) --out $(FILL_TRIAL)

# OpenRCX reads no dbFill shapes, so the metal fill goes in as special wires
# of VSS. Grounded fill bounds setup only. Hold is the worse of this run and
# the unfilled one.
.PHONY: fill-odb
fill-odb:
	@test -f $(FILL_GDS) || { echo "$(FILL_GDS) is missing: make fill-trial"; exit 1; }
	$(PYTHON_EXE) scripts/fill_trial.py odb --gds $(FILL_GDS) --odb $(FILL_ODB) --out $(FILL_TRIAL)/filled.odb

# The density rules fail the block alone, so the timing run goes on after a
# failed drc and the target fails at the end.
.PHONY: fill-signoff
fill-signoff:
	status=0; \
	signoff run $(FILL_CONFIG) -D gds=$(FILL_GDS) --only drc,lvs --out build/signoff_fill || status=1; \
	signoff run $(FILL_CONFIG) -D odb=$(FILL_TRIAL)/filled.odb --only timing --out build/signoff_fill_timing || status=1; \
	exit $$status
