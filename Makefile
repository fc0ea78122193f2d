# ============================================================================
# Makefile                            Genipap-AQM build from RTL to GDS
# ============================================================================

include tools/tools.mk

SHELL         := bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := gds

# LEVEL=genipap_aqm_sq builds the square derivative in a folder of its own
LEVEL         ?= genipap_aqm
LEVEL_ORIGIN  := $(origin LEVEL)
DESIGN        := $(LEVEL)
BUILD         := $(if $(filter genipap_aqm,$(LEVEL)),build,build/$(LEVEL))
SYNTH_DIR     := $(BUILD)/synth
PNR_DIR       := $(BUILD)/pnr
LOG_DIR       := $(PNR_DIR)/logs
STAMP_DIR     := $(BUILD)/stamps
VIEW_DIR      := $(BUILD)/views
REPORT_DIR    := $(PNR_DIR)/reports
ECO_DIR       := $(BUILD)/eco

# Release 1.2, the base of the metal patch trials
BASE_COMMIT   := 897c6f7
BASE_DIR      := $(BUILD)/release_1.2
BASE_SOURCE   := $(BASE_DIR)/source
BASE_DB       := $(BASE_DIR)/pnr/final.odb
BASE_DEF      := $(BASE_DIR)/pnr/final.def
PICTURE       := doc/images/$(DESIGN)_placed.png
ROUTED_IMAGE  := doc/images/$(DESIGN)_routed.png
UNIT_IMAGE    := doc/images/$(DESIGN)_units.png
PLACED_UNITS  := doc/images/$(DESIGN)_placed_units.png

RTL           := $(sort $(wildcard rtl/*.sv))
SDC           := constraints/genipap_aqm.sdc
SETTINGS      := flow/settings.tcl $(wildcard flow/$(LEVEL).tcl)
FLOW_COMMON   := $(SETTINGS) flow/common.tcl $(SDC) tools/tools.mk tools/pnr_hooks.tcl

LAYOUT_VIEWER := openroad
PYTHON_EXE    ?= python3
SIGNOFF       := signoff

export QT_QPA_PLATFORM := offscreen

# The flow scripts write under the same build folder as make
export BUILD_DIR := $(BUILD)
export LEVEL

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they differ, so an unchanged stamp keeps its date.
define update_stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Sessions of a stage, each a script of its own that reads the database of
# the one before. The last session is the stage's own script.
sessions = $(or $($(1)_sessions),$(1))

# Runs a layout stage and adds its wall time to the run record
define run_stage
	@mkdir -p $(PNR_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	for session in $(call sessions,$(1)); do \
	  $(call PNR_RUN,flow/$$session.tcl,$(LOG_DIR)/$$session.log) > /dev/null \
	    || { tail -30 $(LOG_DIR)/$$session.log; exit 1; }; \
	done; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/run_times.txt
endef

# Times a stage in func and shift at SS and in func at FF, one corner a
# session, and adds its line to the summary
define report_stage
	@for run in func:ss shift:ss func:ff; do \
	  log=$(LOG_DIR)/$(1)_report_$${run/:/_}.log; \
	  REPORT_STAGE=$(1) REPORT_MODE=$${run%:*} REPORT_CORNER=$${run#*:} \
	    $(call PNR_RUN,flow/report_stage.tcl,$$log) > /dev/null || { tail -20 $$log; exit 1; }; \
	done
	@tclsh flow/summary.tcl $(1) $(REPORTED_STAGES)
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
STAGES := floorplan pdn scan_swap global_place spares scan_stitch detail_place \
          clone_trial clone cts tree_repair global_route detail_route eco recover final

floorplan_input    := $(SYNTH_DIR)/$(DESIGN).v flow/release_pins.tcl flow/edge_pins.tcl
pdn_input          := $(PNR_DIR)/floorplan.odb
scan_swap_input    := $(PNR_DIR)/pdn.odb
global_place_input := $(PNR_DIR)/scan_swap.odb
spares_input       := $(PNR_DIR)/global_place.odb
scan_stitch_input  := $(PNR_DIR)/spares.odb
detail_place_input := $(PNR_DIR)/scan_stitch.odb
clone_trial_input  := $(PNR_DIR)/detail_place.odb flow/clone_split.tcl
clone_input        := $(PNR_DIR)/detail_place.odb flow/clone_split.tcl $(REPORT_DIR)/clone_trial.csv
cts_input          := $(PNR_DIR)/clone.odb
tree_repair_input  := $(PNR_DIR)/cts.odb
global_route_input := $(PNR_DIR)/tree_repair.odb
detail_route_input := $(PNR_DIR)/global_route.odb
eco_input          := $(PNR_DIR)/detail_route.odb
recover_input      := $(PNR_DIR)/eco.odb flow/recover_hold.tcl
final_input        := $(PNR_DIR)/recover.odb

# Stages that repair hold run one corner a session, as sign-off times them:
# setup at SS, hold alone at FF, then setup at SS again, which mends what
# the hold buffers broke. Their session scripts are inputs too.
tree_repair_sessions  := tree_repair_setup tree_repair_hold tree_repair
global_route_sessions := global_route_setup global_route_hold global_route
eco_sessions          := eco_setup eco_hold eco

tree_repair_input  += flow/one_corner.tcl flow/tree_repair_setup.tcl flow/tree_repair_hold.tcl
global_route_input += flow/one_corner.tcl flow/global_route_setup.tcl flow/global_route_hold.tcl
eco_input          += flow/one_corner.tcl flow/eco_route.tcl flow/eco_setup.tcl flow/eco_hold.tcl

# Stages with a line in the summary
REPORTED_STAGES := global_place detail_place clone cts tree_repair global_route \
                   detail_route eco recover final

.PHONY: $(STAGES) place route summary
$(foreach stage,$(STAGES),$(eval $(stage): $(PNR_DIR)/$(stage).odb))
place: detail_place
route: final

$(STAMP_DIR)/%.md5: FORCE
	$(call update_stamp,flow/$*.tcl $(FLOW_COMMON) $($*_input))

$(foreach stage,$(STAGES),$(eval $(STAMP_DIR)/$(stage).md5: $($(stage)_input)))

$(PNR_DIR)/%.odb: $(STAMP_DIR)/%.md5
	$(call run_stage,$*)
	@grep -h "^$*:\|^Floorplan:\|^Spares:\|^Scan\|^Clone:\|^Clone trial:\|^CTS:\|^Global route:\|^Detailed route:\|^ECO:\|^Final:" \
	  $(foreach session,$(call sessions,$*),$(LOG_DIR)/$(session).log) || true
	$(if $(filter $*,$(REPORTED_STAGES)),$(call report_stage,$*))

# Threshold swaps are chosen in a session at SS and written by one at FF,
# which checks hold on them and leaves no database where hold fails
$(PNR_DIR)/recover.odb: $(STAMP_DIR)/recover.md5
	$(call run_stage,recover)
	$(call run_stage,recover_hold)
	@grep -h "^Recover: \(start\|round\|end\|at FF\)" $(LOG_DIR)/recover.log $(LOG_DIR)/recover_hold.log || true
	$(call report_stage,recover)

$(PNR_DIR)/detail_place.def: $(PNR_DIR)/detail_place.odb
$(REPORT_DIR)/clone_trial.csv: $(PNR_DIR)/clone_trial.odb
$(PNR_DIR)/final.def: $(PNR_DIR)/final.odb

summary:
	@cat $(REPORT_DIR)/summary.txt

# Reports again for every stage that has a database
.PHONY: stage-reports
stage-reports:
	$(foreach stage,$(REPORTED_STAGES),$(if $(wildcard $(PNR_DIR)/$(stage).odb),$(call report_stage,$(stage))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

.PHONY: gds
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/merge_gds.py
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/merge_gds.py $(PNR_DIR)/final_gds.txt $@ > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/run_times.txt
	@tail -3 $(LOG_DIR)/gds.log

# ----------------------------------------------------------------------------
# Views for the parent level
# ----------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own, so that
# neither takes the other's clock-to-output delays. func runs first, since it
# extracts the wires that shift and ss read back.
VIEW_SESSIONS := func shift ss ff
VIEW_SDCS     := $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc
MODEL_SDCS    := $(VIEW_DIR)/$(DESIGN)_ss_model.sdc $(VIEW_DIR)/$(DESIGN)_ff_model.sdc
ABSTRACT      := $(VIEW_DIR)/$(DESIGN).lef
TIMING_VIEWS  := $(VIEW_DIR)/$(DESIGN)_ss.lib $(VIEW_DIR)/$(DESIGN)_ff.lib \
                 $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_power.v $(VIEW_DIR)/$(DESIGN)_ss.spef \
                 $(VIEW_DIR)/$(DESIGN)_ff.spef $(VIEW_SDCS) $(MODEL_SDCS)
VIEWS         := $(ABSTRACT) $(TIMING_VIEWS)

# The abstract is written in a session of its own from the layout alone, so
# that the base's abstract can be written by the same script:
# $(call write_abstract,database,view folder,log)
define write_abstract
	@mkdir -p $(2) $(dir $(3))
	@rm -f $(2)/$(DESIGN).lef
	@VIEW_SESSION=abstract VIEW_DB=$(1) VIEW_DIR=$(2) \
	  $(call PNR_RUN,flow/views.tcl,$(3)) > /dev/null || { tail -20 $(3); exit 1; }
	@test -s $(2)/$(DESIGN).lef || { echo "Views: FAIL, no abstract in $(2)"; exit 1; }
	@grep -h "^Views:" $(3)
endef

# The parent's constraints must stand alone, with no source line, no other
# file read and no path outside the repository. The models' constraints must
# leave the clock port undriven. Continued lines are joined first.
SDC_FOREIGN      := (^|[;[{[:space:]])(source|read_[a-z_]+)[[:space:]]|\$$(::)?env|PDK_ROOT|FLOW_HOME|\.tcl\b|(^|[^[:alnum:]_\\])/(opt|usr|home|var|tmp|work|root|etc)/
SDC_CLOCK_DRIVER := ^set_driving_cell.*[{ ]clk[} ]
JOIN_LINES       := sed -e :a -e '/\\$$/N; s/\\\n//; ta'

# $(call check_view_sdcs,parent constraints,model constraints,command on a failed file)
define check_view_sdcs
	@status=0; \
	for sdc in $(1) $(2); do \
	  test -s $$sdc || { echo "Views: FAIL, $$sdc is missing or empty"; status=1; }; \
	done; \
	for sdc in $(1); do \
	  if test -s $$sdc && $(JOIN_LINES) $$sdc | grep -nE '$(SDC_FOREIGN)'; then \
	    echo "Views: FAIL, $$sdc does not stand alone"; $(3) status=1; fi; \
	done; \
	for sdc in $(2); do \
	  if test -s $$sdc && $(JOIN_LINES) $$sdc | grep -nE '$(SDC_CLOCK_DRIVER)'; then \
	    echo "Views: FAIL, $$sdc drives the clock port"; $(3) status=1; fi; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "Views: $(words $(1)) constraint files stand alone, $(words $(2)) models leave the clock port undriven"
endef

.PHONY: views views-sdc
views: $(VIEWS)

$(ABSTRACT): $(PNR_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	$(call write_abstract,$(PNR_DIR)/final.odb,$(VIEW_DIR),$(LOG_DIR)/views_abstract.log)

$(TIMING_VIEWS) &: $(PNR_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	@for session in $(VIEW_SESSIONS); do \
	  log=$(LOG_DIR)/views_$$session.log; \
	  VIEW_SESSION=$$session VIEW_DB=$(PNR_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) \
	    $(call PNR_RUN,flow/views.tcl,$$log) > /dev/null || { tail -20 $$log; exit 1; }; \
	  grep -h "^Views:" $$log || true; \
	done
	$(call check_view_sdcs,$(VIEW_SDCS),$(MODEL_SDCS),rm -f $$sdc;)

# The same search on files named on the command line
views-sdc:
	$(call check_view_sdcs,$(VIEW_SDCS),$(MODEL_SDCS))

# ----------------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------------

# Each view is read by the tool that the parent uses for it: the abstract by
# OpenROAD, the models, the netlist and the constraints by OpenSTA.
# VIEW_CHECK_DIR names another folder of views, for example a damaged copy.
OPENROAD       := openroad
STA            := sta
VIEW_CHECK_DIR ?= $(VIEW_DIR)
VIEW_LOG_DIR    = $(CHECK_DIR)/views

# $(call read_view,tool,part,log name,environment)
define read_view
	status=0; \
	VIEW_DIR=$(VIEW_CHECK_DIR) VIEW_PART=$(2) $(4) timeout $(CHECK_TIMEOUT) \
	  $(1) -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/check_views.tcl \
	  > $(VIEW_LOG_DIR)/$(3).log 2>&1 || status=$$?; \
	grep -h "^views check:" $(VIEW_LOG_DIR)/$(3).log \
	  || { echo "views check: FAIL, $(3) gave no verdict, see $(VIEW_LOG_DIR)/$(3).log"; status=1; }; \
	test $$status -eq 0 || failed=$$((failed + 1))
endef

.PHONY: views-check
views-check: $(if $(filter $(VIEW_DIR),$(VIEW_CHECK_DIR)),$(VIEWS))
	@mkdir -p $(VIEW_LOG_DIR)
	@failed=0; \
	$(call read_view,$(OPENROAD),lef,abstract,VIEW_DEF=$(PNR_DIR)/final.def); \
	$(call read_view,$(STA),lib,models); \
	$(call read_view,$(STA),netlist,netlist_func,VIEW_MODE=func); \
	$(call read_view,$(STA),netlist,netlist_shift,VIEW_MODE=shift); \
	echo "views check: $$failed of 4 readings failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Abstract against release 1.2's
# ----------------------------------------------------------------------------

# The base's abstract is written from its routed database by this
# release's script, so that both carry the same cover and only a change of
# size, pins or the layers above the cover shows. The base's own views
# folder is left to the base's Makefile.
BASE_LEF := $(BASE_DIR)/abstract/$(DESIGN).lef

$(BASE_LEF): $(BASE_DB) flow/views.tcl $(FLOW_COMMON)
	$(call write_abstract,$(BASE_DB),$(BASE_DIR)/abstract,$(BASE_DIR)/abstract/abstract.log)

# LEF_COMPARE_BAD=pin shifts the first signal pin's shape in a copy of the
# release's abstract, LEF_COMPARE_BAD=obstruction drops the first
# obstruction on M4, and the comparison must fail on that copy.
LEF_COMPARE_BAD ?=

.PHONY: views-lef
views-lef: $(ABSTRACT) $(BASE_LEF)
	@mkdir -p $(VIEW_LOG_DIR)
	python3 scripts/lef_compare.py --base $(BASE_LEF) --release $(ABSTRACT) \
	  $(if $(LEF_COMPARE_BAD),--bad $(LEF_COMPARE_BAD) --bad-copy $(VIEW_LOG_DIR)/$(DESIGN)_bad.lef)

# The first signal pin on each edge of the abstract is routed from a small
# parent in OpenROAD, since the cover overlaps every pin shape
.PHONY: views-access
views-access: $(ABSTRACT)
	@mkdir -p $(VIEW_LOG_DIR)/access
	@status=0; \
	VIEW_DIR=$(VIEW_DIR) ACCESS_DIR=$(VIEW_LOG_DIR)/access timeout $(CHECK_TIMEOUT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(TOOL_THREADS) scripts/pin_access.tcl \
	  > $(VIEW_LOG_DIR)/access/access.log 2>&1 || status=$$?; \
	grep -h "^pin access:" $(VIEW_LOG_DIR)/access/access.log \
	  || { tail -5 $(VIEW_LOG_DIR)/access/access.log; echo "pin access: FAIL, no verdict"; status=1; }; \
	test $$status -eq 0

# ----------------------------------------------------------------------------
# Model port arcs against the database
# ----------------------------------------------------------------------------

# The database's port paths at each corner, with that corner's parasitics
# from the views, against the model of the same corner. Both corners are
# compared in one run, which ends on the optimism of the model arcs.
.PHONY: views-arcs
views-arcs: $(if $(filter $(VIEW_DIR),$(VIEW_CHECK_DIR)),$(VIEWS))
	@mkdir -p $(VIEW_LOG_DIR)
	@failed=0; compared=; \
	for corner in ss ff; do \
	  paths=$(VIEW_LOG_DIR)/port_paths_$$corner.txt; \
	  log=$(VIEW_LOG_DIR)/port_paths_$$corner.log; \
	  rm -f $$paths; \
	  ARC_CORNER=$$corner ARC_DB=$(PNR_DIR)/final.odb ARC_SPEF=$(VIEW_CHECK_DIR)/$(DESIGN)_$$corner.spef \
	    ARC_REPORT=$$paths timeout $(CHECK_TIMEOUT) $(call PNR_RUN,scripts/port_arcs.tcl,$$log) > /dev/null \
	    || { tail -5 $$log; echo "port arcs: $$corner FAIL, no database paths"; failed=$$((failed + 1)); continue; }; \
	  compared="$$compared --liberty $(VIEW_CHECK_DIR)/$(DESIGN)_$$corner.lib --paths $$paths --corner $$corner"; \
	done; \
	test -z "$$compared" || python3 scripts/port_arcs.py $$compared || failed=$$((failed + $$?)); \
	echo "port arcs: $$failed of 2 corners failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

.PHONY: picture routed-picture unit-picture placed-unit-picture early floorplan-check timing
picture: $(PICTURE)
routed-picture: $(ROUTED_IMAGE)
unit-picture: $(UNIT_IMAGE)
placed-unit-picture: $(PLACED_UNITS)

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

$(ROUTED_IMAGE): $(PNR_DIR)/final.def flow/picture.tcl $(SETTINGS)
	@mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE_PNG=$@ timeout 600 $(LAYOUT_VIEWER) -exit -no_splash \
	  -threads $(TOOL_THREADS) flow/picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1

$(UNIT_IMAGE): $(PNR_DIR)/final.def flow/picture_units.py $(SETTINGS)
	@mkdir -p $(dir $@) $(LOG_DIR)
	timeout 600 $(PYTHON_EXE) flow/picture_units.py $< $@ > $(LOG_DIR)/unit_picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/unit_picture.log; exit 1; }
	@cat $(LOG_DIR)/unit_picture.log

$(PLACED_UNITS): $(PNR_DIR)/detail_place.def flow/picture_units.py $(SETTINGS)
	@mkdir -p $(dir $@) $(LOG_DIR)
	timeout 600 $(PYTHON_EXE) flow/picture_units.py $< $@ > $(LOG_DIR)/placed_unit_picture.log 2>&1 \
	  || { tail -5 $(LOG_DIR)/placed_unit_picture.log; exit 1; }
	@cat $(LOG_DIR)/placed_unit_picture.log

early: $(PNR_DIR)/detail_place.def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

floorplan-check: $(PNR_DIR)/detail_place.def
	python3 scripts/check_floorplan.py --def $< --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --chains $(PNR_DIR)/scan_chains.txt --settings $(SETTINGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis through global placement and scan stitching, then the checks
# of both modes, equivalence with the RTL, early sign-off and the floorplan
.PHONY: ci-flow
ci-flow: $(PNR_DIR)/scan_stitch.odb
	@for mode in func shift; do \
	  log=$(LOG_DIR)/ci_checks_$$mode.log; \
	  CHECK_MODE=$$mode $(call PNR_RUN,flow/ci_checks.tcl,$$log) > /dev/null \
	    || { grep -h "^CI" $$log; tail -5 $$log; exit 1; }; \
	  grep -h "^CI" $$log; \
	done
	$(call EQUIV_CHECK,$(DESIGN),$(PNR_DIR)/scan_stitch_functional.v,$(SYNTH_DIR)/stages,$(BUILD)/equiv,$(RTL))
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PNR_DIR)/scan_stitch.def
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/scan_stitch.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	  --chains $(PNR_DIR)/scan_chains.txt --settings $(SETTINGS)

# Equivalence of the routed netlist with the RTL, through the same netlist
# with its register copies folded back. The summary is kept for the records
# and is written only on a proof. FINAL_NETLIST may name another netlist of
# the routed layout, to be checked against the same single one. FINAL_DB
# names another routed database, such as that of a trial that stopped
# before its final stage, and the records read it too. Its netlists are
# written beside it under its own stage name.
FINAL_DB            ?= $(PNR_DIR)/final.odb
FINAL_FUNCTIONAL    := $(FINAL_DB:.odb=_functional.v)
FINAL_SINGLE        := $(FINAL_DB:.odb=_single.v)
FINAL_NETLIST       ?= $(FINAL_FUNCTIONAL)
EQUIV_FINAL_SUMMARY := $(BUILD)/equiv_final.txt
EQUIV_STAGES         := $(SYNTH_DIR)/stages

$(FINAL_FUNCTIONAL) $(FINAL_SINGLE) &: $(FINAL_DB) flow/netlist.tcl
	@mkdir -p $(LOG_DIR)
	@NETLIST_DB=$< NETLIST_FILE=$(FINAL_FUNCTIONAL) NETLIST_SINGLE=$(FINAL_SINGLE) \
	  $(call PNR_RUN,flow/netlist.tcl,$(LOG_DIR)/netlist.log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/netlist.log; exit 1; }
	@grep -h "^Netlist:" $(LOG_DIR)/netlist.log

define prove_final
	@rm -f $(EQUIV_FINAL_SUMMARY)
	@status=0; \
	$(call EQUIV_FINAL,$(DESIGN),$(FINAL_NETLIST),$(FINAL_SINGLE),$(EQUIV_STAGES),$(BUILD)/equiv_final,$(RTL)) \
	  | tee $(EQUIV_FINAL_SUMMARY).new || status=$$?; \
	if [ $$status -eq 0 ]; then mv $(EQUIV_FINAL_SUMMARY).new $(EQUIV_FINAL_SUMMARY); \
	else rm -f $(EQUIV_FINAL_SUMMARY).new; fi; \
	exit $$status
endef

.PHONY: equiv-final
equiv-final: $(FINAL_NETLIST) $(FINAL_SINGLE)
	$(prove_final)

$(EQUIV_FINAL_SUMMARY): $(FINAL_NETLIST) $(FINAL_SINGLE) tools/equiv.sh tools/equiv.yaml \
                        tools/equiv_copies.yaml $(RTL)
	$(prove_final)

# The RTL against release 1.0's, whose SRAMs had no clock gate. With
# equiv-final this proves the routed netlist equal to release 1.0's RTL.
.PHONY: equiv-release
equiv-release:
	$(call EQUIV_RELEASE,$(RELEASE_COMMIT),$(DESIGN),$(BUILD)/equiv_release)

# ----------------------------------------------------------------------------
# Python packages
# ----------------------------------------------------------------------------

# The stamp holds the checksum of the requirements, so pip runs again only
# when they change. --break-system-packages is needed where python3 is
# Debian's own, which refuses pip installs without it.
PYTHON_REQUIREMENTS := requirements.txt
PYTHON_STAMP        := $(STAMP_DIR)/python_packages.md5

.PHONY: python-packages
python-packages: $(PYTHON_STAMP)

$(PYTHON_STAMP): FORCE
	@mkdir -p $(dir $@)
	@md5sum --check --status $@ 2>/dev/null \
	  || { python3 -m pip install --break-system-packages -r $(PYTHON_REQUIREMENTS) \
	       && md5sum $(PYTHON_REQUIREMENTS) > $@; }

# Steps that import them
model-test eco-check clock-gating-changes clock-gating-table: | $(PYTHON_STAMP)
$(ECO_DIR)/patch.v $(ECO_DIR)/plan.json: | $(PYTHON_STAMP)

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: versions clean-pnr
versions:
	@$(TOOL_VERSIONS)

clean-pnr:
	rm -rf $(PNR_DIR) $(VIEW_DIR) $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(STAGES)))

# ----------------------------------------------------------------------------
# Model, testbench and sign-off
# ----------------------------------------------------------------------------

.PHONY: test model-test bench signoff-ci signoff

# The bench runs on both levels, side by side with make -j
.PHONY: bench-genipap_aqm bench-genipap_aqm_sq
test: model-test bench-genipap_aqm bench-genipap_aqm_sq

bench-genipap_aqm bench-genipap_aqm_sq:
	$(MAKE) --no-print-directory bench LEVEL=$(@:bench-%=%)

model-test:
	python3 model/test_model.py
	python3 model/aqm_model.py check $(patsubst %/beats.hex,%,$(wildcard tests/cases/*/beats.hex))
	python3 model/make_map_cases.py --check

# The bench runs at the clock period of the level's design file, on the
# level's top
DESIGN_FILE     := $(if $(filter genipap_aqm,$(LEVEL)),design.json,designs/$(LEVEL).json)
BENCH_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['clocks'][0]['period_ns'])")

bench:
	PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_DUT=$(DESIGN) BENCH_BUILD=$(abspath $(BUILD))/bench \
	  tb/run_bench.sh $(BENCH_RUNS)

# Each level rebuilt to GDS with its views and records, its whole sign-off
# and its own checks, one level after the other, or only the level that
# LEVEL names on the command line. SIGNOFF_FLAGS takes --record or
# --release. For genipap_aqm the release 1.0 layout comes first, since the
# frozen check compares with it. A level that fails does not stop the
# next one, and the target fails at the end.
SIGNOFF_FLAGS  ?=
SIGNOFF_LEVELS := $(if $(filter command line,$(LEVEL_ORIGIN)),$(LEVEL),genipap_aqm genipap_aqm_sq)

.PHONY: signoff-level
signoff:
	@failed=; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	    || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed at$$failed"; exit 1; }

signoff-level: $(if $(filter genipap_aqm,$(LEVEL)),release-1.0) gds views records
	$(SIGNOFF) run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS)
	$(MAKE) checks CHECK_DB=$(PNR_DIR)/final.odb

# ----------------------------------------------------------------------------
# Release 1.0 reference layout
# ----------------------------------------------------------------------------

# Release 1.0's tree is taken from git and built by its own Makefile into a
# folder of its own, for the frozen check of the sign-off. The stamp holds
# the full commit id, so the layout is rebuilt only when the commit changes
# or its final DEF is missing.
RELEASE_COMMIT := 607694b
RELEASE_DIR    := $(BUILD)/release_1.0
RELEASE_SOURCE := $(RELEASE_DIR)/source
RELEASE_DEF    := $(RELEASE_DIR)/pnr/final.def

.PHONY: release-1.0
release-1.0: $(RELEASE_DEF)

$(RELEASE_DIR)/commit.txt: FORCE
	@command -v git > /dev/null || { echo "release 1.0: FAIL, git is not installed"; exit 1; }
	@git rev-parse --is-inside-work-tree > /dev/null 2>&1 \
	  || { echo "release 1.0: FAIL, $(CURDIR) is not a git checkout"; exit 1; }
	@mkdir -p $(dir $@)
	@git rev-parse --verify --quiet '$(RELEASE_COMMIT)^{commit}' > $@.new \
	  || { rm -f $@.new; echo "release 1.0: FAIL, commit $(RELEASE_COMMIT) is not in this repository"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The pin table of the floorplan, written again from the release 1.0 layout
.PHONY: release-pins
release-pins: $(RELEASE_DEF) scripts/release_pins.py
	python3 scripts/release_pins.py --def $(RELEASE_DEF) --release 1.0 --output flow/release_pins.tcl

# MAKEFLAGS is cleared so that variables given on this command line do not
# reach the release 1.0 Makefile, which runs with its own settings and threads.
$(RELEASE_DEF): $(RELEASE_DIR)/commit.txt
	@rm -rf $(RELEASE_SOURCE)
	@mkdir -p $(RELEASE_SOURCE)
	git archive --format=tar $$(cat $<) | tar -x -C $(RELEASE_SOURCE)
	@start=$$(date +%s); \
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(RELEASE_SOURCE) \
	  BUILD=$(abspath $(RELEASE_DIR)) $(abspath $(RELEASE_DEF)); \
	echo "release 1.0 $$(( $$(date +%s) - start )) s" >> $(RELEASE_DIR)/run_times.txt
	@test -s $@ || { echo "release 1.0: FAIL, $@ was not written"; exit 1; }
	@touch $@
	@echo "release 1.0: $@ from commit $$(cat $<)"

# ----------------------------------------------------------------------------
# Release 1.2 base layout
# ----------------------------------------------------------------------------

# Release 1.3 is release 1.2's layout with a functional patch in the metal
# layers. Release 1.2 is built from its own commit as release 1.0 is, and
# its routed database is the start of the patch and of the frozen check.
# The base's commit and folders are set with the build folders above.

.PHONY: release-1.2
release-1.2: $(BASE_DEF)

$(BASE_DIR)/commit.txt: FORCE
	@command -v git > /dev/null || { echo "release 1.2: FAIL, git is not installed"; exit 1; }
	@git rev-parse --is-inside-work-tree > /dev/null 2>&1 \
	  || { echo "release 1.2: FAIL, $(CURDIR) is not a git checkout"; exit 1; }
	@mkdir -p $(dir $@)
	@git rev-parse --verify --quiet '$(BASE_COMMIT)^{commit}' > $@.new \
	  || { rm -f $@.new; echo "release 1.2: FAIL, commit $(BASE_COMMIT) is not in this repository"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_DEF) $(BASE_DB) &: $(BASE_DIR)/commit.txt
	@rm -rf $(BASE_SOURCE)
	@mkdir -p $(BASE_SOURCE)
	git archive --format=tar $$(cat $<) | tar -x -C $(BASE_SOURCE)
	@start=$$(date +%s); \
	MAKEFLAGS= $(MAKE) --no-print-directory -C $(BASE_SOURCE) \
	  BUILD=$(abspath $(BASE_DIR)) $(abspath $(BASE_DEF)); \
	echo "release 1.2 $$(( $$(date +%s) - start )) s" >> $(BASE_DIR)/run_times.txt
	@test -s $(BASE_DEF) -a -s $(BASE_DB) || { echo "release 1.2: FAIL, $(BASE_DEF) was not written"; exit 1; }
	@touch $(BASE_DEF) $(BASE_DB)
	@echo "release 1.2: $(BASE_DEF) from commit $$(cat $<)"

# ----------------------------------------------------------------------------
# Trial of the functional patch on the spares of release 1.2
# ----------------------------------------------------------------------------

# Release 1.4 is built in all layers, since no form of the CLIP change fits
# release 1.2's spares with the clock's margin. The trial stays for the
# record: the routed netlist of the base is compared with the netlist
# synthesized from the new RTL, register by register, and the base's offsets
# are spliced where the RTL keeps them. The changed logic is written as a
# patch, mapped onto the kinds of spare cells and put on free spares, and
# the patched layout is timed at SS ahead of any routing.
ECO_LIBERTY  = $(shell echo 'source flow/settings.tcl; puts [join $$lib_files " "]' | tclsh)
ECO_UNITS    = $(shell echo 'source flow/settings.tcl; \
                 puts [join [lmap unit $$eco_units { string cat "--unit " $$unit }] " "]' | tclsh)
ECO_RESETS   = $(shell echo 'source flow/settings.tcl; \
                 foreach {name value} $$eco_resets { puts -nonewline "--reset $$name=$$value " }' | tclsh)
ECO_REACH    = $(shell echo 'source flow/settings.tcl; puts $$eco_buffer_reach' | tclsh)
ECO_SPLICES  = $(shell echo 'source flow/settings.tcl; \
                 foreach {base new} $$eco_splices { puts -nonewline "--splice $$base=$$new " }' | tclsh)
ECO_FORCED  := $(wildcard flow/eco_forced.txt)

$(ECO_DIR)/base.v: $(BASE_DB) flow/eco_function.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR) $(LOG_DIR)
	@: > $(ECO_DIR)/no_operations.tcl
	@ECO_BASE=$(BASE_DB) ECO_OPERATIONS=$(ECO_DIR)/no_operations.tcl ECO_NETLIST=$@ \
	  $(call PNR_RUN,flow/eco_function.tcl,$(LOG_DIR)/eco_base.log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/eco_base.log; exit 1; }

# The trial's netlist of the new RTL keeps the nets named for splicing,
# which the release's synthesis may merge: a copy of the RTL marks them
# kept and is synthesized into the trial's folder
ECO_KEPT     = $(shell echo 'source flow/settings.tcl; puts [lsort -unique [lmap net $$eco_splices { \
                 file tail $$net }]]' | tclsh)
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v

$(ECO_NETLIST): $(RTL) tools/synth.tcl $(SETTINGS) $(SDC)
	@rm -rf $(ECO_RTL_DIR) $(ECO_DIR)/synth
	@mkdir -p $(ECO_RTL_DIR)
	@cp $(RTL) $(ECO_RTL_DIR)/
	@for net in $(ECO_KEPT); do \
	  grep -lE "^\s*logic\b[^;]*\b$$net;" $(ECO_RTL_DIR)/*.sv > /dev/null \
	    || { echo "eco patch: FAIL, no declaration of $$net in the RTL"; exit 1; }; \
	  sed -i -E "s/^(\s*)(logic\b[^;]*\b$$net;)/\1(* keep *) \2/" $(ECO_RTL_DIR)/*.sv; \
	done
	BUILD_DIR=$(ECO_DIR) SYNTH_RTL_DIR=$(ECO_RTL_DIR) $(SYNTH_RUN) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth.log; exit 1; }

$(ECO_DIR)/patch.v $(ECO_DIR)/plan.json &: $(ECO_DIR)/base.v $(ECO_NETLIST) flow/eco_patch.py \
                                           $(SETTINGS) $(ECO_FORCED)
	PYTHONHASHSEED=0 python3 flow/eco_patch.py --old $(ECO_DIR)/base.v --new $(ECO_NETLIST) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) $(ECO_UNITS) $(ECO_RESETS) $(ECO_SPLICES) \
	  $(if $(ECO_FORCED),$(addprefix --force ,$(shell grep -v '^#' $(ECO_FORCED)))) \
	  --patch $(ECO_DIR)/patch.v --plan $(ECO_DIR)/plan.json | tee $(ECO_DIR)/patch.log

# The patch is mapped for speed, balance and area. The first mapping whose
# cells the free spares hold is taken.
ECO_GOALS := speed balanced area

# Spares are chosen for the least wire to each cell's neighbours, or, with
# ECO_PLACEMENT=nearest, as the nearest to the place its nets pull it to. A
# kind that runs short takes a larger kind with an input tied, unless
# ECO_SUBSTITUTE is empty.
ECO_PLACEMENT  ?= wire
ECO_SUBSTITUTE ?= yes

$(foreach goal,$(ECO_GOALS),$(ECO_DIR)/mapped_$(goal).v): $(ECO_DIR)/mapped_%.v: $(ECO_DIR)/patch.v \
                                                         tools/eco_map.tcl $(SETTINGS)
	@$(call ECO_MAP_RUN,$<,$@,$*) > $(ECO_DIR)/map_$*.log 2>&1 || { tail -20 $(ECO_DIR)/map_$*.log; exit 1; }
	@grep -A20 "^=== eco_patch" $(ECO_DIR)/map_$*.log | grep "cells$$" | sed 's/^ */patch cells for $*: /'

$(ECO_DIR)/operations.tcl $(ECO_DIR)/assignment.json $(ECO_DIR)/names.txt $(ECO_DIR)/used.txt &: \
    $(foreach goal,$(ECO_GOALS),$(ECO_DIR)/mapped_$(goal).v) $(ECO_DIR)/plan.json $(ECO_DIR)/base.v \
    $(BASE_DEF) flow/eco_assign.py
	PYTHONHASHSEED=0 python3 flow/eco_assign.py --plan $(ECO_DIR)/plan.json \
	  $(foreach goal,$(ECO_GOALS),--mapped $(ECO_DIR)/mapped_$(goal).v) \
	  --old $(ECO_DIR)/base.v --def $(BASE_DEF) --operations $(ECO_DIR)/operations.tcl \
	  --record $(ECO_DIR)/assignment.json --names $(ECO_DIR)/names.txt --used $(ECO_DIR)/used.txt \
	  --placement $(ECO_PLACEMENT) $(if $(ECO_SUBSTITUTE),--substitute) --buffer-reach $(ECO_REACH)

$(ECO_DIR)/patched.v: $(ECO_DIR)/operations.tcl $(BASE_DB) flow/eco_function.tcl
	@ECO_BASE=$(BASE_DB) ECO_OPERATIONS=$(ECO_DIR)/operations.tcl ECO_NETLIST=$@ \
	  $(call PNR_RUN,flow/eco_function.tcl,$(LOG_DIR)/eco_patched.log) > /dev/null \
	  || { tail -20 $(LOG_DIR)/eco_patched.log; exit 1; }
	@grep -h "^Function:" $(LOG_DIR)/eco_patched.log

# The patched netlist against the new synthesized one, before any routing:
# every register of the changed units and behind a patch cell, and every
# output, is proved by SAT with scan_en low. ECO_CHECK_BAD=1 swaps two
# inputs of one patch cell, which must fail. A register whose data the
# patch cannot mend goes into flow/eco_forced.txt.
ECO_CHECK_BAD ?=

.PHONY: eco-check
eco-check: $(ECO_DIR)/patched.v $(ECO_DIR)/names.txt
	PYTHONHASHSEED=0 python3 flow/eco_check.py --golden $(ECO_NETLIST) --candidate $(ECO_DIR)/patched.v \
	  --names $(ECO_DIR)/names.txt $(addprefix --liberty ,$(ECO_LIBERTY)) $(ECO_UNITS) \
	  $(if $(ECO_CHECK_BAD),--bad)

# Setup at SS ahead of routing, with the base's nets on their extracted
# wires and the patch's on wires estimated from the placement. A patch is
# routed only where this shows the goal's margin.
.PHONY: patch-estimate
patch-estimate: $(ECO_DIR)/operations.tcl $(ECO_DIR)/used.txt $(BASE_DB) flow/eco_function.tcl
	@ECO_BASE=$(BASE_DB) ECO_OPERATIONS=$(ECO_DIR)/operations.tcl ECO_NAMES=$(ECO_DIR)/used.txt \
	  ECO_ESTIMATE=$(ECO_DIR)/estimate.rpt $(call PNR_RUN,flow/eco_function.tcl,$(LOG_DIR)/patch_estimate.log) \
	  > /dev/null || { tail -20 $(LOG_DIR)/patch_estimate.log; exit 1; }
	@grep -h "^Function" $(LOG_DIR)/patch_estimate.log

# The sign-off checks that need only the sources, the same at both levels
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants

signoff-ci:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

# The derivative's top against genipap_aqm's. TOPS_CHECK_BAD=1 checks a
# copy of it with one port narrowed, which must fail.
TOPS_CHECK_BAD ?=

.PHONY: tops-check
tops-check:
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_tops.py $(if $(TOPS_CHECK_BAD),--bad $(BUILD)/checks/genipap_aqm_sq_bad.sv)

# ============================================================================
# Own checks
# ============================================================================

# Each check reads the latest layout database, or the one named by CHECK_DB,
# and a SPEF of the same name beside it when there is one. The checks are
# reports, so they run every time and keep no stamps.
CHECK_DIR      := $(BUILD)/checks
CHECK_DB       ?= $(lastword $(wildcard $(STAGES:%=$(PNR_DIR)/%.odb)))
CHECK_STAGE     = $(basename $(notdir $(CHECK_DB)))
CHECK_SPEF     ?= $(wildcard $(CHECK_DB:.odb=.spef))
CHECK_TIMEOUT  := 1800
CHECK_SEED     := 1
CHECK_RST      ?= $(CHECK_DIR)/stage_slack.rst

# Databases with a clock tree, and routed ones
CLOCKED_STAGES := cts tree_repair global_route detail_route eco recover final
ROUTED_STAGES  := detail_route eco recover final

SCAN_DIR       := $(CHECK_DIR)/scan
SCAN_CHAINS    ?= $(PNR_DIR)/scan_chains.txt
RESET_X_DIR    := $(CHECK_DIR)/reset_x
RESET_X_ARGS   ?=
YOSYS          := yosys

# The testbenches are shared by both levels and instantiate the level's top
# through AQM_DUT, as the main testbench does
CHECK_DUT      := +define+AQM_DUT=$(DESIGN)

# $(call run_check,script,log name,verdict prefix)
define run_check
	@mkdir -p $(CHECK_DIR)
	@test -n "$(CHECK_DB)" || { echo "$(3): FAIL, no layout database"; exit 1; }
	@status=0; \
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_RST=$(CHECK_RST) \
	  timeout $(CHECK_TIMEOUT) $(call PNR_RUN,$(1),$(CHECK_DIR)/$(2).log) > /dev/null || status=$$?; \
	grep -h "^$(3):" $(CHECK_DIR)/$(2).log || { echo "$(3): FAIL, no verdict, see $(CHECK_DIR)/$(2).log"; status=1; }; \
	exit $$status
endef

.PHONY: vt-share clock-tree stage-slack test-enable worst-paths scan-shift reset-x edge-reset checks

vt-share:
	$(call run_check,scripts/vt_share.tcl,vt_share,vt share)

clock-tree:
	$(call run_check,scripts/clock_tree.tcl,clock_tree,clock tree)

stage-slack:
	$(call run_check,scripts/stage_slack.tcl,stage_slack,stage slack)

# TEST_ENABLE_BAD=1 ties the SE of the first clock gate low in the check's
# own session, or of the gate that it names, which must fail
TEST_ENABLE_BAD ?=

test-enable: export TEST_ENABLE_BAD := $(TEST_ENABLE_BAD)
test-enable:
	$(call run_check,scripts/test_enable.tcl,test_enable,test enable)

# ----------------------------------------------------------------------------
# Worst paths of the routed block
# ----------------------------------------------------------------------------

# One session for each mode and corner, each adding its lines to the table
WORST_PATHS_DIR     := $(CHECK_DIR)/worst_paths
WORST_PATHS_RUNS    := func:ss func:ff shift:ss shift:ff
WORST_PATHS_TIMEOUT := 300

worst-paths:
	@test -n "$(CHECK_DB)" || { echo "worst paths: FAIL, no layout database"; exit 1; }
	@rm -rf $(WORST_PATHS_DIR)
	@mkdir -p $(WORST_PATHS_DIR)
	@for run in $(WORST_PATHS_RUNS); do \
	  log=$(WORST_PATHS_DIR)/$${run/:/_}.log; \
	  status=0; \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_MODE=$${run%:*} CHECK_CORNER=$${run#*:} \
	  WORST_PATHS_DIR=$(WORST_PATHS_DIR) \
	    timeout $(WORST_PATHS_TIMEOUT) $(call PNR_RUN,scripts/worst_paths.tcl,$$log) > /dev/null || status=$$?; \
	  grep -h "^worst paths:" $$log || { echo "worst paths: FAIL, no verdict, see $$log"; status=1; }; \
	  test $$status -eq 0 || exit $$status; \
	done
	@cat $(WORST_PATHS_DIR)/worst_paths.txt

# ----------------------------------------------------------------------------
# Power breakdown of a sign-off run
# ----------------------------------------------------------------------------

# Reads the power folder and figures of a whole sign-off run, and the same
# layout, parasitics and activity again at TT. POWER_RUN numbers the run in
# the table's title.
POWER_RUN_DIR ?= $(BUILD)/signoff/$(DESIGN)
POWER_RUN     ?=
POWER_DIR     := $(CHECK_DIR)/power
POWER_LIMITS  := signoff/$(DESIGN).limits.toml

# Global route usage around the map banks, from the router's guides of the
# global route database as it stands
GUIDE_DIR := $(CHECK_DIR)/guides

.PHONY: port-paths
port-paths:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) $(call PNR_RUN,scripts/port_paths.tcl,$(CHECK_DIR)/port_paths.log) > /dev/null \
	  || { tail -5 $(CHECK_DIR)/port_paths.log; exit 1; }
	@grep -h "^port paths:" $(CHECK_DIR)/port_paths.log

.PHONY: guide-usage
guide-usage:
	@test -f $(PNR_DIR)/global_route.odb || { echo "guide usage: FAIL, no $(PNR_DIR)/global_route.odb"; exit 1; }
	@mkdir -p $(GUIDE_DIR)
	@CHECK_DB=$(PNR_DIR)/global_route.odb GUIDE_DEF=$(GUIDE_DIR)/global_route.def \
	  GUIDE_FILE=$(GUIDE_DIR)/global_route.guide \
	  $(call PNR_RUN,scripts/write_guides.tcl,$(GUIDE_DIR)/write_guides.log) > /dev/null \
	  || { tail -5 $(GUIDE_DIR)/write_guides.log; exit 1; }
	python3 scripts/guide_usage.py --guides $(GUIDE_DIR)/global_route.guide --def $(GUIDE_DIR)/global_route.def \
	  --adjustments "$$(echo 'source flow/settings.tcl; puts $$layer_adjustments' | tclsh)"

.PHONY: power-breakdown
power-breakdown:
	@rm -f $(POWER_DIR)/power_tt.tsv $(POWER_DIR)/netlist.tsv $(POWER_DIR)/power_breakdown.rst
	@mkdir -p $(POWER_DIR)
	@status=0; \
	POWER_RUN_DIR=$(POWER_RUN_DIR) POWER_OUT=$(POWER_DIR) timeout $(CHECK_TIMEOUT) \
	  $(call PNR_RUN,scripts/power_tt.tcl,$(POWER_DIR)/session.log) > /dev/null 2>&1 || status=$$?; \
	grep -h "^power session:" $(POWER_DIR)/session.log || tail -5 $(POWER_DIR)/session.log; \
	if test $$status -ne 0 || ! grep -q "^power session: TT," $(POWER_DIR)/session.log; then \
	  echo "power breakdown: FAIL, the TT session did not finish, see $(POWER_DIR)/session.log"; exit 1; fi
	@status=0; \
	python3 scripts/power_breakdown.py --run-dir $(POWER_RUN_DIR) --session $(POWER_DIR) \
	  --limits $(POWER_LIMITS) --run "$(POWER_RUN)" --output $(POWER_DIR)/power_breakdown.rst \
	  | tee $(POWER_DIR)/power_breakdown.log || status=$$?; \
	grep -q "^power breakdown: \(PASS\|FAIL\)" $(POWER_DIR)/power_breakdown.log \
	  || { echo "power breakdown: FAIL, no verdict, see $(POWER_DIR)/power_breakdown.log"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift on the layout netlist
# ----------------------------------------------------------------------------

# Cell models come from the kit's Liberty and stay in the build folder
$(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gates.v &: tests/scan/cell_models.tcl $(SETTINGS)
	@mkdir -p $(SCAN_DIR)
	SCAN_BUILD=$(SCAN_DIR) $(YOSYS) -q -l $(SCAN_DIR)/cell_models.log -c tests/scan/cell_models.tcl > /dev/null

# The register copies are listed from the database, with an include that
# links each to its original in the netlist. SCAN_BAD_COPY=1 moves one
# copy's scan input in the netlist alone, which must fail.
scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gates.v
	@test -n "$(CHECK_DB)" || { echo "SCAN-SHIFT FAIL: no layout database"; exit 1; }
	@rm -f $(SCAN_DIR)/register_copies.txt $(SCAN_DIR)/register_copies.svh $(SCAN_DIR)/unchained_flops.txt
	@CHECK_DB=$(CHECK_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(SCAN_DIR) \
	  SCAN_NETLIST=$(SCAN_DIR)/$(DESIGN).v SCAN_BAD_COPY=$(SCAN_BAD_COPY) \
	  $(call PNR_RUN,tests/scan/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log) > /dev/null \
	  || { tail -20 $(SCAN_DIR)/write_netlist.log; echo "SCAN-SHIFT FAIL: netlist or copy list not written"; exit 1; }
	@printf '%s\n' $(CHECK_DUT) +incdir+$(SCAN_DIR) $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gates.v \
	  $(wildcard tb/models/fakeram*.v) $(SCAN_DIR)/$(DESIGN).v tests/scan/genipap_aqm_scan_tb.sv \
	  > $(SCAN_DIR)/files.f
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(SCAN_DIR)/files.f,genipap_aqm_scan_tb,$(CHECK_SEED)) \
	  +chains=$(SCAN_CHAINS) +copies=$(SCAN_DIR)/register_copies.txt > $(SCAN_DIR)/sim.log 2>&1 \
	  || status=$$?; \
	echo "scan shift: netlist of $(CHECK_STAGE), chains of $(SCAN_CHAINS)"; \
	grep -h "^unchained flops:" $(SCAN_DIR)/write_netlist.log \
	  || { echo "SCAN-SHIFT FAIL: no count of the flops off the chains"; exit 1; }; \
	grep -h "^bad copy:" $(SCAN_DIR)/write_netlist.log || true; \
	grep -h "^chain\|^cop\|^SCAN-SHIFT" $(SCAN_DIR)/sim.log || true; \
	if grep -q "^SCAN-SHIFT PASS" $(SCAN_DIR)/sim.log && test $$status -eq 0; then exit 0; fi; \
	grep -q "^SCAN-SHIFT" $(SCAN_DIR)/sim.log || tail -5 $(SCAN_DIR)/sim.log; \
	exit 1

# ----------------------------------------------------------------------------
# Four-state reset on the RTL
# ----------------------------------------------------------------------------

# RESET_X_ARGS=+skip_reset runs the bad case, which must fail
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(CHECK_DUT) $(RTL) tb/models/*.v tests/reset_x/genipap_aqm_reset_x_tb.sv \
	  > $(RESET_X_DIR)/files.f
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(RESET_X_DIR)/files.f,genipap_aqm_reset_x_tb,$(CHECK_SEED)) \
	  $(RESET_X_ARGS) > $(RESET_X_DIR)/sim.log 2>&1 || status=$$?; \
	grep -h "^unknown control\|^RESET-X" $(RESET_X_DIR)/sim.log || true; \
	if grep -q "^RESET-X PASS" $(RESET_X_DIR)/sim.log && test $$status -eq 0; then exit 0; fi; \
	grep -q "^RESET-X" $(RESET_X_DIR)/sim.log || tail -5 $(RESET_X_DIR)/sim.log; \
	exit 1

# ----------------------------------------------------------------------------
# Block ends of the edge and motion unit after core resets, on the RTL
# ----------------------------------------------------------------------------

# EDGE_RESET_RTL names another copy of the RTL, such as one with a wrong
# reset value, which must fail
EDGE_RESET_DIR := $(CHECK_DIR)/edge_reset
EDGE_RESET_RTL ?= $(RTL)

edge-reset:
	@mkdir -p $(EDGE_RESET_DIR)
	@printf '%s\n' $(CHECK_DUT) $(EDGE_RESET_RTL) tb/models/*.v tests/edge_motion/genipap_aqm_edge_reset_tb.sv \
	  > $(EDGE_RESET_DIR)/files.f
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(EDGE_RESET_DIR)/files.f,genipap_aqm_edge_reset_tb,$(CHECK_SEED)) \
	  +seed=$(CHECK_SEED) +period_ns=1.0 > $(EDGE_RESET_DIR)/sim.log 2>&1 || status=$$?; \
	grep -h "^BENCH" $(EDGE_RESET_DIR)/sim.log | sed 's/^/edge reset: /' || true; \
	if grep -q "^BENCH PASS" $(EDGE_RESET_DIR)/sim.log && ! grep -q "^BENCH FAIL" $(EDGE_RESET_DIR)/sim.log \
	  && test $$status -eq 0; then exit 0; fi; \
	grep -q "^BENCH" $(EDGE_RESET_DIR)/sim.log || tail -5 $(EDGE_RESET_DIR)/sim.log; \
	exit 1

# ----------------------------------------------------------------------------
# Offset rule of the RTL against release 1.3, for every product and CLIP
# ----------------------------------------------------------------------------

# Both units are cut where the word {product_last, offsets} enters the
# offset FIFO. The FIFO and the port side are left to the testbench.
# OFFSET_RULE_BAD=1 proves a copy of the clip unit with a base limit of 13,
# which must fail
OFFSET_RULE_COMMIT := df9c078
OFFSET_RULE_DIR    := $(CHECK_DIR)/offset_rule
OFFSET_RULE_BAD    ?=

.PHONY: offset-rule
offset-rule:
	@$(call OFFSET_RULE_CHECK,$(OFFSET_RULE_COMMIT),$(OFFSET_RULE_DIR),$(if $(OFFSET_RULE_BAD),--bad))

# ----------------------------------------------------------------------------
# All checks that apply to the database
# ----------------------------------------------------------------------------

CHECKS = vt-share test-enable \
         $(if $(filter $(CHECK_STAGE),$(CLOCKED_STAGES)),clock-tree) \
         $(if $(filter $(CHECK_STAGE),$(ROUTED_STAGES)),stage-slack worst-paths) \
         scan-shift reset-x edge-reset offset-rule

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECK_DB=$(CHECK_DB); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "== checks on $(CHECK_STAGE), not applicable: $(or $(strip $(filter-out $(CHECKS),clock-tree stage-slack worst-paths)),none)"; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Hand-off records
# ============================================================================

# The stage slack table, the register clone record and the spare cell
# record, generated from the routed database. The committed copies in
# doc/records come from the run named by RECORD_RUN, and the whole sign-off
# compares them with the ones rebuilt here. The derivative keeps its own in
# doc/records/genipap_aqm_sq. With RECORD_RUN empty a record names the
# database that it was built from.
RECORD_RUN       := 046
RECORD_BUILD_DIR := $(BUILD)/records
RECORD_DIR       := $(if $(filter genipap_aqm,$(LEVEL)),doc/records,doc/records/$(LEVEL))
RECORDS          := $(RECORD_BUILD_DIR)/stage_slack.rst $(RECORD_BUILD_DIR)/clone_registers.rst \
                    $(RECORD_BUILD_DIR)/spare_cells.rst

# SPARE_RECORD_BAD=name renames a spare so that its name does not parse,
# SPARE_RECORD_BAD=tie removes a cluster's tie-low cell. Both change only
# the session that reads the database, and the spare record must fail.
SPARE_RECORD_BAD ?=

.PHONY: records update-records

records: $(RECORDS)

$(RECORDS) &: $(FINAL_DB) $(EQUIV_FINAL_SUMMARY) scripts/stage_slack.tcl scripts/clone_record.tcl \
              flow/clone_split.tcl scripts/spare_record.tcl flow/picture_units.py $(SETTINGS)
	@mkdir -p $(RECORD_BUILD_DIR) $(CHECK_DIR)
	@rm -f $(RECORDS)
	@$(MAKE) --no-print-directory stage-slack CHECK_DB=$(FINAL_DB) CHECK_SPEF= \
	  CHECK_RST=$(RECORD_BUILD_DIR)/stage_slack.rst RECORD_RUN=$(RECORD_RUN)
	@status=0; \
	CHECK_DB=$(FINAL_DB) RECORD_FILE=$(RECORD_BUILD_DIR)/clone_registers.rst RECORD_RUN=$(RECORD_RUN) \
	  EQUIV_SUMMARY=$(EQUIV_FINAL_SUMMARY) timeout $(CHECK_TIMEOUT) \
	  $(call PNR_RUN,scripts/clone_record.tcl,$(CHECK_DIR)/clone_record.log) > /dev/null || status=$$?; \
	grep -h "^clone record:" $(CHECK_DIR)/clone_record.log || { echo "clone record: FAIL, no verdict"; status=1; }; \
	CHECK_DB=$(FINAL_DB) RECORD_FILE=$(RECORD_BUILD_DIR)/spare_cells.rst RECORD_RUN=$(RECORD_RUN) \
	  SPARE_RECORD_BAD=$(SPARE_RECORD_BAD) timeout $(CHECK_TIMEOUT) \
	  $(call PNR_RUN,scripts/spare_record.tcl,$(CHECK_DIR)/spare_record.log) > /dev/null || status=$$?; \
	grep -h "^spare record:" $(CHECK_DIR)/spare_record.log || { echo "spare record: FAIL, no verdict"; status=1; }; \
	test $$status -eq 0 || { rm -f $(RECORDS); exit 1; }

# Copies the rebuilt records over the committed ones, after a layout change
update-records: $(RECORDS)
	@mkdir -p $(RECORD_DIR)
	cp $(RECORDS) $(RECORD_DIR)/

# ============================================================================
# Clock gating table
# ============================================================================

# Register groups of the synthesized netlist with their clock gates, enables
# and load shares, from the activity of a whole sign-off run. The run number
# must be given, since the table names the run that its figures come from.
CLOCK_GATING_RUN_DIR  ?= $(BUILD)/signoff/$(DESIGN)
CLOCK_GATING_RUN      ?=
CLOCK_GATING_NETLIST  ?= $(SYNTH_DIR)/$(DESIGN).v
CLOCK_GATING_GROUPS   ?= scripts/clock_gating_groups.yaml
CLOCK_GATING_TABLE    := $(CHECK_DIR)/clock_gating.rst
CLOCK_GATING_DIR      := $(CHECK_DIR)/clock_gating
CLOCK_GATING_CHANGES  := $(CLOCK_GATING_DIR)/changes.txt

# The sign-off's power comes from the bench's workload run, with no window
CLOCK_GATING_WORKLOAD ?= +test=workload +period_ns=$(BENCH_PERIOD_NS)

# CLOCK_GATING_LEAVE_OUT names a free-running group that the monitor does
# not count, which must fail the table
CLOCK_GATING_LEAVE_OUT ?=

.PHONY: clock-gating-changes clock-gating-table update-clock-gating-table

# Value changes of the free-running groups, counted on the RTL by a monitor
# that is bound into the testbench
clock-gating-changes:
	@mkdir -p $(CLOCK_GATING_DIR)
	@rm -f $(CLOCK_GATING_DIR)/changes_monitor.sv $(CLOCK_GATING_CHANGES)
	python3 scripts/clock_gating_table.py --netlist $(CLOCK_GATING_NETLIST) \
	  --write-monitor $(CLOCK_GATING_DIR)/changes_monitor.sv $(CLOCK_GATING_LEAVE_OUT:%=--leave-out %)
	@printf '%s\n' $(RTL) tb/models/*.v tb/genipap_aqm_tb.sv tb/aqm_tb_*.sv \
	  $(CLOCK_GATING_DIR)/changes_monitor.sv > $(CLOCK_GATING_DIR)/files.f
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(CLOCK_GATING_DIR)/files.f,$(DESIGN)_tb,$(CHECK_SEED)) \
	  $(CLOCK_GATING_WORKLOAD) +changes=$(CLOCK_GATING_CHANGES) > $(CLOCK_GATING_DIR)/sim.log 2>&1 \
	  || status=$$?; \
	grep -h "^BENCH\|^clock gating changes" $(CLOCK_GATING_DIR)/sim.log || true; \
	if test $$status -ne 0 || ! grep -q "^BENCH PASS" $(CLOCK_GATING_DIR)/sim.log \
	  || grep -q "^BENCH FAIL" $(CLOCK_GATING_DIR)/sim.log || ! test -s $(CLOCK_GATING_CHANGES); then \
	  tail -5 $(CLOCK_GATING_DIR)/sim.log; rm -f $(CLOCK_GATING_CHANGES); \
	  echo "clock gating changes: FAIL, see $(CLOCK_GATING_DIR)/sim.log"; exit 1; fi

clock-gating-table: clock-gating-changes
	@test -n "$(CLOCK_GATING_RUN)" || { echo "clock gating table: FAIL, no run number (CLOCK_GATING_RUN)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CLOCK_GATING_TABLE)
	python3 scripts/clock_gating_table.py --netlist $(CLOCK_GATING_NETLIST) \
	  --activity $(CLOCK_GATING_RUN_DIR)/activity/activity.tcl --groups $(CLOCK_GATING_GROUPS) \
	  --changes $(CLOCK_GATING_CHANGES) \
	  --run-name "sign-off run $(CLOCK_GATING_RUN)" --output $(CLOCK_GATING_TABLE)

# Copies the table to the one that the specification includes
update-clock-gating-table: clock-gating-table
	cp $(CLOCK_GATING_TABLE) doc/clock_gating.rst
