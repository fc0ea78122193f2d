# ============================================================================
# genipap_aqm_sq.tcl                  Settings of the square derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# The map is two 256x256 macros in place of the two 2048x39
set macro_names     {fakeram_256x64 fakeram7_256x256}
set lib_files       [string map {fakeram7_2048x39 fakeram7_256x256} $lib_files]
set fast_lib_files  [string map {fakeram7_2048x39 fakeram7_256x256} $fast_lib_files]
set macro_lefs      [string map {fakeram7_2048x39 fakeram7_256x256} $macro_lefs]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set aspect_ratio    1.0

# The square is sized at 54% from the first synthesis of the derivative,
# with no allowance for growth. 3096 sites and 624 rows are 167.184 x
# 168.480 um, whole multiples of the 0.432 um that both the sites and the
# M4 and M5 pin tracks divide, and of the eight-row group.
set core_site_count      3096
set core_row_count       624
set cell_area_growth     0.0

# Each map bank has its pin edge of 520 pins to itself: bank 1's faces the
# channel between the banks and bank 0's the logic to its west
set map_gap              20.0

# Pins keep their edges and release 1.0's order. The pixel pins are kept
# below the line buffer, and the others are scaled to their edge.
set pin_script           flow/edge_pins.tcl
set release_die          {140.400 222.480}
set pin_windows          {west {28.5 79.5}}
set pixel_pin_window     {28 80}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The map banks' 532 inputs all come from registers on a few leaves beside
# bank 0. Balanced against the register mean from a net high in the tree,
# their clock crossed the die on one long wire, which the placement
# estimate of the hold repair put 24 and 73 ps after those registers at FF,
# and the repair added 1,656 hold buffers to their inputs.
set sram_launch_balanced {u_map/*}
