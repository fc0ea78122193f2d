# ============================================================================
# eco.mk                              Tool command lines of the metal patch
# ============================================================================

# Kept apart from tools.mk, which every stage of release 3.0 reads, so that
# release 3.0 rebuilds from unchanged inputs.

# Synthesis of a patched RTL with one unit built alone, behind the ports of
# its text: $(call UNIT_SYNTH_RUN,RTL folder,module,out folder)
UNIT_SYNTH_RUN = $(SYNTH_TOOL) tools/synth_unit.tcl $(1) $(2) $(3)

# Patch logic mapped onto the spare cell kinds with the inputs' arrival
# times: $(call PATCH_MAP_RUN,patch,mapped netlist,goal,constraints)
PATCH_MAP_RUN  = $(SYNTH_TOOL) tools/eco_map.tcl $(1) $(2) $(3) $(4)
