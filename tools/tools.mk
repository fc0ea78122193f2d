# ============================================================================
# tools.mk                            Tool names and command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# Every flow tool runs on four threads, so that runs repeat exactly
TOOL_THREADS := 4

# ----------------------------------------------------------------------------
# Command lines
# ----------------------------------------------------------------------------

# Synthesis: the script reads its settings from flow/settings.tcl
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: $(call PNR_RUN,script,log)
PNR_RUN       = $(PNR_TOOL) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1)

# Simulation: $(call SIM_RUN,file list,top,seed)
SIM_RUN       = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# Equivalence: $(call EQUIV_RUN,job file)
EQUIV_RUN     = $(EQUIV_TOOL) --config $(1)

# Equivalence of a layout netlist to the RTL, with the reference written
# from the RTL and the job from tools/equiv.yaml:
# $(call EQUIV_CHECK,top,netlist,synthesis stages,work folder,RTL files)
EQUIV_CHECK   = bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# Equivalence of the routed netlist to the RTL, in two jobs: the netlist with
# its register copies folded back against the RTL, then the routed netlist
# against that one, with tools/equiv_copies.yaml:
# $(call EQUIV_FINAL,top,netlist,single netlist,synthesis stages,work folder,RTL files)
EQUIV_FINAL   = bash tools/equiv.sh --single $(3) $(1) $(2) $(4) $(5) $(6)

# Equivalence of the RTL to that of an earlier release whose SRAM wrappers
# had no clock gate: $(call EQUIV_RELEASE,commit,top,work folder)
EQUIV_RELEASE = bash tools/equiv_release.sh $(1) $(2) $(3)

# The offset word of aqm_normalize, cut where it enters the offset FIFO, of
# the RTL against that of a release, with registers paired by name, or with
# a wrong clip limit for BAD=--bad:
# $(call OFFSET_RULE_CHECK,commit,work folder,BAD)
OFFSET_RULE_CHECK = bash tools/offset_rule.sh $(3) $(1) $(2)

# Patch logic of a functional change mapped onto the spare cell kinds, for
# a goal of speed, balanced or area:
# $(call ECO_MAP_RUN,patch,mapped netlist,goal)
ECO_MAP_RUN   = $(SYNTH_TOOL) tools/eco_map.tcl $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version; done
