# ============================================================================
# Makefile                            Genipap-AQM build from RTL to placement
# ============================================================================

include tools/tools.mk

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := place

DESIGN        := genipap_aqm
BUILD         := build
SYNTH_DIR     := $(BUILD)/synth
PNR_DIR       := $(BUILD)/pnr
LOG_DIR       := $(PNR_DIR)/logs
STAMP_DIR     := $(BUILD)/stamps
PICTURE       := doc/images/$(DESIGN)_placed.png

RTL           := $(sort $(wildcard rtl/*.sv))
SDC           := constraints/$(DESIGN).sdc
SETTINGS      := flow/settings.tcl
FLOW_COMMON   := $(SETTINGS) flow/common.tcl $(SDC) tools/tools.mk

LAYOUT_VIEWER := openroad
SIGNOFF       := signoff

export QT_QPA_PLATFORM := offscreen

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they differ, so an unchanged stamp keeps its date.
define update_stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a layout stage and adds its wall time to the run record
define run_stage
	@mkdir -p $(PNR_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	$(call PNR_RUN,flow/$(1).tcl,$(LOG_DIR)/$(1).log) > /dev/null \
	  || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/run_times.txt
endef

.PHONY: FORCE
FORCE:

.SECONDARY:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/$(DESIGN).v

$(STAMP_DIR)/synth.md5: FORCE
	$(call update_stamp,$(RTL) tools/synth.tcl $(SETTINGS) $(SDC) tools/tools.mk)

$(SYNTH_DIR)/$(DESIGN).v: $(STAMP_DIR)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/run_times.txt
	@cat $(SYNTH_DIR)/reports/cells_by_unit.rpt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the output of the one before it
STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place

floorplan_input    := $(SYNTH_DIR)/$(DESIGN).v
pdn_input          := $(PNR_DIR)/floorplan.odb
scan_swap_input    := $(PNR_DIR)/pdn.odb
global_place_input := $(PNR_DIR)/scan_swap.odb
scan_stitch_input  := $(PNR_DIR)/global_place.odb
detail_place_input := $(PNR_DIR)/scan_stitch.odb

.PHONY: $(STAGES) place
$(foreach stage,$(STAGES),$(eval $(stage): $(PNR_DIR)/$(stage).odb))
place: detail_place

$(STAMP_DIR)/%.md5: FORCE
	$(call update_stamp,flow/$*.tcl $(FLOW_COMMON) $($*_input))

$(foreach stage,$(STAGES),$(eval $(STAMP_DIR)/$(stage).md5: $($(stage)_input)))

$(PNR_DIR)/%.odb: $(STAMP_DIR)/%.md5
	$(call run_stage,$*)
	@grep -h "^$*:\|^Floorplan:\|^Scan" $(LOG_DIR)/$*.log || true

$(PNR_DIR)/detail_place.def: $(PNR_DIR)/detail_place.odb

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

.PHONY: picture early floorplan-check timing
picture: $(PICTURE)

timing: $(PNR_DIR)/detail_place.odb
	@for mode in func shift; do \
	  TIMING_MODE=$$mode $(call PNR_RUN,flow/report_timing.tcl,$(LOG_DIR)/timing_$$mode.log) > /dev/null \
	    || { tail -20 $(LOG_DIR)/timing_$$mode.log; exit 1; }; \
	  grep -h "^detail_place in" $(LOG_DIR)/timing_$$mode.log; \
	done

$(PICTURE): $(PNR_DIR)/detail_place.def flow/picture.tcl $(SETTINGS)
	@mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_PNG=$@ timeout 600 $(LAYOUT_VIEWER) -exit -no_splash \
	  -threads $(TOOL_THREADS) flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

early: $(PNR_DIR)/detail_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

floorplan-check: $(PNR_DIR)/detail_place.def
	python3 scripts/check_floorplan.py --def $< --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --chains $(PNR_DIR)/scan_chains.txt --settings $(SETTINGS)

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: versions clean-pnr
versions:
	@$(TOOL_VERSIONS)

clean-pnr:
	rm -rf $(PNR_DIR) $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(STAGES)))

# ----------------------------------------------------------------------------
# Model, testbench and sign-off
# ----------------------------------------------------------------------------

.PHONY: test model-test bench signoff-ci signoff

test: model-test bench

model-test:
	python3 model/test_model.py
	python3 model/aqm_model.py check tests/cases/*

bench:
	tb/run_bench.sh

# The sign-off checks that need only the sources
signoff-ci:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci
