# ============================================================================
# settings.tcl                        Release 3.1 patch settings
# ============================================================================

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# Release 3.0, taped out at both levels. Its final DEF at each level, by
# checksum, as the release run of commit cfe0b84 wrote it.
set base_commit          cfe0b84
set base_def_md5 {
  genipap_aqm    9430540682694dcc446fb4adf748fab4
  genipap_aqm_sq 4ea2e57dc92a2950b7cab79c63d3f035
}

# ----------------------------------------------------------------------------
# Reference netlist
# ----------------------------------------------------------------------------

# The register unit is built alone from the patched RTL. Every other unit
# is the base's synthesized netlist.
set patch_unit           u_registers
set patch_module         aqm_registers
set patch_clocks         {clk s_axil_aclk}

# ----------------------------------------------------------------------------
# Rectification
# ----------------------------------------------------------------------------

# Registers new in the patched RTL, with their reset values
set patch_resets {
  u_registers/status              0
  u_registers/irq_enable_register 0
  u_registers/clear_request       0
}

# A base net with less setup slack at SS than this, in ps, is read through
# a spare buffer beside its driver, so that the patch's wire does not load
# it. Release 3.0's shadow_load net reaches the shadow registers' clock gate
# with about 22 ps, and a direct load cost it 69 ps in the trial.
set patch_slack_floor    40.0

# A base net with less setup slack than this, in ps, is read through a
# spare buffer beside its driver, but for the latest input of a patch
# output. At 250 ps, which buffers the read address decode, the routed
# read data bit 0 lost 10 ps more than at 40.
set patch_buffer_floor   40.0

# A base net that the patch reads with a load farther than this from its
# driver, in um, is read through a spare buffer beside the driver, unless
# it is the latest input of a patch output (0: none). Tried at 30 um on the
# derivative, whose register reset term is read 55 um from its driver: the
# nearest spare buffer stood 20 um away, and the trial gained 1.7 ps, so it
# is off.
set patch_input_reach    0.0

# Where the spare flops of a new register stand, by level: beside the
# driver of the latest base net that its data reads (latest), or nearest
# the unit's centre (unit). And the weight of the nets of each output's
# latest chain in the choice of spares, against 1 for the other nets of
# their cells (1: off), so that a late signal takes the short wires; at 8,
# one chain net outweighs a cell's three or four other nets twice over.
# On the derivative, in the trial, COMMIT_DONE moved from cluster r01c03 to
# r02c03, beside the CONTROL bit 0 terms (-47.4 to +45.0 ps), and with the
# chain weight read data bit 3 moved from -35.4 to +8.1 ps. genipap_aqm
# keeps the placement of its signed-off patch (run 039): with both its
# trial read +20.6 ps in place of +5.3 ps, but its route moved a held base
# wire (net2420) at every one of the six seeds.
set patch_register_place {
  genipap_aqm    unit
  genipap_aqm_sq latest
}
set patch_chain_weight {
  genipap_aqm    1.0
  genipap_aqm_sq 8.0
}

# Late inputs and absorbed drivers, by level. The patch's table of each
# output is split on its latest input by the base's arrival, and mapped
# for speed from those arrivals. On the derivative (attempt 4) the
# patch's 39 um branch on the register reset term, driven by an x1 NAND2,
# made CONTROL bit 0's term 137 ps later than in the base, which the split
# had taken as 130 ps earlier than the latest input, so that COMMIT_DONE
# read it through five levels. With a window, inputs within it of the
# latest all count as latest, and two or more of them leave the table
# whole for the mapping. And an output's latest net whose only loads are
# the register pins that the output takes over is read at its driver's
# inputs, so that the driver's gate and the patch's OR of read data bit 0
# become two levels in place of three. genipap_aqm keeps its signed-off
# patch (both off).
set patch_late_window {
  genipap_aqm    0.0
  genipap_aqm_sq 150.0
}
set patch_absorb {
  genipap_aqm    0
  genipap_aqm_sq 1
}

# Most layout nets that one patch output reads, which keeps each output a
# table the mapping can still minimize
set patch_support        10

# ----------------------------------------------------------------------------
# Trial ahead of routing
# ----------------------------------------------------------------------------

# The trial times the patch's nets on placement estimates from the
# extraction rules, and the base's other nets on their extracted wires. On
# genipap_aqm's signed-off patch (run 039) it read 5.3 ps at read data bit
# 3, 15.1 ps below the sign-off's worst setup of +20.4 ps, so a patch is
# routed where the trial shows the setup goal less that offset, and no hold
# below 0. (Release 1.2's 3.8 ps was measured with a trial that kept the
# base's wire on a touched net of a unit, without the patch's branch.)
set patch_setup_goal     15.0
set patch_trial_offset   15.1
set patch_hold_floor     0.0

# Levels whose patch missed the trial's setup after three attempts. They
# are routed as the best attempt and stay open in signoff/pending. None:
# the derivative's sixth attempt passes the trial (+6.8 ps).
set patch_open_levels    {}
