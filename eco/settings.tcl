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

# Most layout nets that one patch output reads, which keeps each output a
# table the mapping can still minimize
set patch_support        10

# ----------------------------------------------------------------------------
# Trial ahead of routing
# ----------------------------------------------------------------------------

# The trial times the patch's nets on placement estimates. On release 1.2
# it read 3.8 ps below the sign-off, so a patch is routed where the trial
# shows the setup goal less that offset, and no hold below 0.
set patch_setup_goal     15.0
set patch_trial_offset   3.8
set patch_hold_floor     0.0

# Levels whose patch missed the trial's setup after three attempts. They
# are routed as the best attempt and stay open in signoff/pending.
set patch_open_levels    {genipap_aqm_sq_eco}
