# ============================================================================
# settings.tcl                        Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design        genipap_aqm
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set build_dir     build

# LVT is read first and gives the library units. Synthesis and repair mix
# all three thresholds, and SLVT is capped at 35% of the cells.
set vt_flavors    {LVT RVT SLVT}
set vt_suffixes   {LVT L RVT R SLVT SL}

set lib_files {}
foreach flavor $vt_flavors {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend lib_files {*}[glob $lib_dir/asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*]
  }
}

set macro_names   {fakeram_256x64 fakeram7_2048x39}
foreach macro $macro_names {
  lappend lib_files $lib_dir/$macro.lib
}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach flavor $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffixes $flavor]_1x_220121a.lef
}
set macro_lefs    [lmap macro $macro_names { string cat $lef_dir/$macro.lef }]

# DFFHQx4 has no scan twin, negative-edge and asynchronous flops have none
# either. The kit's own flow bars the xp and x1p sizes to ease congestion.
set dont_use_cells {
  DFFHQx4_* DFFASRHQN* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*
}

set thread_count  4

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc_file      constraints/genipap_aqm.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name            asap7sc7p5t
set tap_cell             TAPCELL_ASAP7_75t_R

# The kit's own flow taps every 25 um, inside the 30 um that every cell may
# lie from a tap
set tap_distance         25

# Flip-flops are counted at the area of the scan flop that replaces them
set flop_pattern         DFFHQN*
set scan_flop_ref        SDFHx1_ASAP7_75t_L
set utilization          0.54
set aspect_ratio         1.6

# Share of the core taken by taps and end caps at a tap distance of 25 um,
# counted into the utilization before the taps exist
set tap_share            0.005

# 2.16 um is eight rows and 45 pitches of the M4 tracks that the macro pins
# lie on, so the core edges and the macros share both grids
set core_margin          2.16
set row_group            8
set macro_pin_pitch      0.048

set map_gap              12.0
set line_gap             12.0

# Rows stop this far from every macro edge
set macro_halo           1.0

# Strip along a macro pin edge kept for hold buffers, about five a pin
set pin_edge_depth       6.0

set horizontal_pin_layer M4
set vertical_pin_layer   M5
set pixel_pin_window     {50 130}

# Pins keep two row groups away from the die corners and the map banks
set pin_corner_gap       4.32

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_pin_layer     M9
set rail_width           0.018

set m5_width             0.12
set m5_spacing           0.072
set m5_pitch             5.4
set m5_offset            0.3

set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             5.4
set m6_offset            0.513

# M6 and M8 both run horizontally, so narrow M7 straps under the M9 straps
# join them
set top_width            1.6
set top_spacing          3.8
set top_pitch            10.8
set top_offset           2.0
set m7_width             0.544
set m7_spacing           4.856
set m7_offset            2.528

# The SRAM grid ends half way into the row halo, so that the core straps
# still reach the last rail below each macro, and its first M5 strap stands
# clear of the ends of the macro's M4 supply bars
set sram_grid_halo       0.5
set sram_m5_offset       2.0

# Cut pitches that keep V6 and V8 at the rule deck's spacing
set m6_m7_cut_pitch      0.078
set m8_m9_cut_pitch      0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable_port     scan_en
set scan_chain_count     8

# The reset synchronizers stay plain flip-flops and off the chains
set unchained_pattern    u_reset_sync_*/*
set unchained_count      4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# M1 carries the cell pins and rails only, and M8 and M9 the supply
set signal_layers        M2-M7
set clock_layers         M4-M7

# Standard cells fill about a third of the rows outside the macros. A target
# density above that keeps related logic together.
set place_density        0.60

# Repair after placement leaves a fifth of each slew and load limit for the
# wires that routing adds over the estimate
set slew_margin          20
set cap_margin           20
set setup_margin         0

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture_width        600
