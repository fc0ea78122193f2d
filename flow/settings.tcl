# ============================================================================
# settings.tcl                        Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

# The level is genipap_aqm unless LEVEL names the square derivative, whose
# own file at the end replaces what differs
set design        [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "genipap_aqm"}]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]

# LVT is read first and gives the library units. Synthesis and repair mix
# all three thresholds, and SLVT is capped at 35% of the cells.
set vt_flavors    {LVT RVT SLVT}
set vt_suffixes   {LVT L RVT R SLVT SL}
set slvt_cap      0.35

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

# The fast corner for hold. Two dates of the FF views ship for some cells:
# the older one matches the SS views. The SRAMs have one view for both.
set fast_lib_files {}
foreach flavor $vt_flavors {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_lib_files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavor}_FF_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_names {
  lappend fast_lib_files $lib_dir/$macro.lib
}
set rcx_rules     $platform_dir/rcx_patterns.rules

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

set thread_count        4
set route_thread_count  8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Every register enable shared by four bits or more gets a clock gate. Up
# to 128 bits share one gate, and the tree builder buffers behind it.
set clock_gate_cell      ICGx1_ASAP7_75t_R
set clock_gate_min_bits  4
set clock_gate_max_bits  128

# Stages that load with every input beat keep their multiplexers: their
# enables were high in 98% of the workload's cycles, so a gate would only
# add its own power and a branch to the tree
set clock_gate_except {
  u_pixel_input/beat u_pixel_input/p01_*
  u_edge_motion/p02_* u_edge_motion/p03_* u_edge_motion/p04_*
  u_edge_motion/p05_edge_sum u_edge_motion/p05_temporal_sum
  u_normalize/next_address
}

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

# The outline stays release 1.0's, which the parent is built around. Its
# core of 2520 sites by 808 rows (136.080 x 218.160 um) was sized for the
# utilization above, which later releases may only stay under.
set core_site_count      2520
set core_row_count       808

# The 1.2 GHz grade may take 10% more cell area than release 1.4's goal
# (7,385 against 6,714.3 um2) in the same outline, so the cells' share of
# the core at the floorplan may grow by the same 10%
set cell_area_growth     0.10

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

# The stacked line buffer banks stand one row group apart, so that the
# router can reach the pins next to the joint between them
set line_stack_gap       2.16

# Rows stop this far from every macro edge
set macro_halo           1.0

# Strip along a macro pin edge kept for hold buffers, about five a pin
set pin_edge_depth       6.0

# The pins of release 1.0, shape and place, and the script that places a
# level's pins
set release_pin_table    flow/release_pins.tcl
set pin_script           $release_pin_table

# Windows along an edge that take the span of that edge's release pins, in
# um from the die's lower left; other edges are scaled to their length
set pin_windows          {}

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

# M1 carries the cell pins and rails only, and M8 and M9 the supply. Clock
# trunks keep to the upper layers, where the wires are fastest.
set signal_layers        M2-M7
set clock_layers         M5-M7

# Standard cells fill about a third of the rows outside the macros. A target
# density above that keeps related logic together.
set place_density        0.60

# Repair after placement leaves a fifth of each slew and load limit for the
# wires that routing adds over the estimate
set slew_margin          20
set cap_margin           20
set setup_margin         0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters of spare cells stand on a square grid over the core. A pitch of
# 27 um puts every point of the core within 19.1 um of a grid point, and
# a point is kept where standard cells lie within the reach after global
# placement. Inputs are tied low, outputs stay open.
set spare_pitch          27.0
set spare_reach          20.0

# Cells of one cluster by kind, with their count, for a late change of a
# register field, a comparison, a multiplexer and its decode. A 2:1
# multiplexer is an AO22 with one inverter on its select, since the kit has
# no mux cell. Spares are LVT, so that a patch on them keeps up with the
# logic around it, at a leakage that a few hundred small cells hardly add.
set spare_mix {
  inv   INVx1_ASAP7_75t_L    3
  buf   BUFx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L  2
  oai21 OAI21x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L  1
  oai22 OAI22x1_ASAP7_75t_L  1
  ao22  AO22x1_ASAP7_75t_L   2
  xor2  XOR2x1_ASAP7_75t_L   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
}
set spare_tie_low        TIELOx1_ASAP7_75t_L
set spare_tie_high       TIEHIx1_ASAP7_75t_L

# Spare flops shift on the chains behind a spare gate of their own, whose
# functional enable is tied high and whose test enable is on scan_en. A
# patch register takes the gate's enable for its own. A cluster with
# registers of clk_axil within the reach gets a second gate on clk_axil
# with its own flops.
set spare_flop           SDFHx1_ASAP7_75t_L
set spare_flops          4
set spare_gate           ICGx1_ASAP7_75t_L
set axil_gate_pin        u_clock_divider/u_gate/u_cell/GCLK

# Rows a cluster spans, and the search around its grid point for a free
# place, in um
set spare_rows           4
set spare_search         8.0

# ----------------------------------------------------------------------------
# Register cloning
# ----------------------------------------------------------------------------

# Registers with this many loads behind their buffers, on paths within a
# tenth of the period, are tried with copies, each of which drives a share
# of the loads. A split is kept only where it gains slack before repair.
set clone_min_fanout     64
set clone_slack_window   83
set clone_loads_per_copy 160
set clone_max_copies     24
set clone_min_gain       0.0
set clone_inverter       INVx4

# The copies' nets are buffered anew, which alone loses a few ps against
# the trees that repair had built. Repair after cloning keeps this much in
# hand on every path, about what the clock tree costs in skew.
set clone_setup_margin   45

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 and the tree is built from strong
# buffers. The builder's own skew bound leaves half of the 80 ps limit to
# routing and the SRAM branches.
set clock_wire_layer     M5
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set clock_max_skew       40
set clock_latency_limits {clk 350 clk_axil 420}
set clock_skew_limit     80

# The clock gate in front of each SRAM
set sram_clock_gate      ICGx4_ASAP7_75t_L

# SRAMs whose clock is balanced against the registers that launch their
# inputs rather than against the mean of all registers, and how far from
# the clock pin a tree net may be taken for them, in um
set sram_launch_balanced {}
set sram_hang_reach      80.0

# A clock that the builder leaves without a tree gets this buffer at its
# source
set small_clock_buffer   BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold is met with this much in hand at SS and FF, for the routing and the
# extraction still to come
set hold_margin          15

# Ends whose only repair lies on a path within the setup guard of a miss at
# SS get this margin alone. At 833 ps the stream ready inputs reach their
# port flip-flops 20 ps after the mean clock at FF and 38 ps before it at
# SS, and the full margin put two buffers, 60 to 73 ps at SS, on each ready
# net (the trial layout of commit 1b23048).
set guarded_hold_margin  5
set tree_setup_margin    10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back from global routing for the detailed router, most on
# the crowded low layers
set layer_adjustments    {M2 0.40 M3 0.30 M4 0.25 M5 0.20 M6 0.15 M7 0.15}
# The detailed router keeps off M1 but for pin access, as the kit's own
# flow does. Its M1 jogs between two vias on a cell pin left three markers
# of V0.M1.AUX.3 in the DRC deck's windows (sign-off run 011).
set route_min_layer      M2
set route_max_layer      M7

# Detailed routing starts only from a global route that misses setup by
# less than this, in ps
set route_start_wns      -20

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------

# Only what still misses is repaired, with a little in hand for the next
# extraction. Hold is repaired below a floor of 6 ps too, because a parent's
# flat timing reads hold inside a block 4 to 6 ps worse than the block does.
set eco_setup_margin     2
set eco_hold_floor       6
set eco_hold_margin      10

# Ends whose repair lies on a guarded net are taken to this margin in the
# ECO, above the 6 ps floor of recovery. At guarded_hold_margin (5 ps) the
# derivative's trial left scan paths at 5.7 ps and recovery stopped.
set eco_guarded_hold_margin 8

# Registers under the skew goal at SS, in ps, may take a clock buffer of
# their own, where their own paths have the room at SS and their hold at FF
# has room for the buffer and the margin. The stream ready inputs count
# from the mean clock arrival, about 40 ps after the early leaf of their
# capture registers at SS, and reach them through two hold buffers. An
# empty goal turns it off.
set useful_skew_goal       22
set useful_skew_room       60
set useful_skew_hold_room  25
set useful_skew_buffer     BUFx2_ASAP7_75t_L

# Reach around the changed cells, in um, of a second routing pass
set eco_neighbourhood    5

# ----------------------------------------------------------------------------
# Threshold recovery on the routed design
# ----------------------------------------------------------------------------

# Cells step to the next slower flavor of the same size, one step a round
set recover_vt_order     {SLVT LVT RVT}

# Setup WNS at SS that no round may go below, in ps. The flow's final
# figure has read 0.8 to 2.4 ps under sign-off's, so this keeps about 5 ps
# over the 15 ps goal for the paths that recovery brings up to the edge.
# Hold keeps eco_hold_floor at SS and FF.
set recover_setup_floor  20

# A swap is kept only with this much more slack through the cell, in ps,
# for the slower edges it passes on
set recover_setup_guard  2

# Swaps on the worst paths under a floor go back, this many endpoints and
# passes a round
set recover_paths        2000
set recover_passes       8

# ----------------------------------------------------------------------------
# Fill and GDS
# ----------------------------------------------------------------------------

# Each threshold has its own implant, so every flavor of filler is offered
set filler_cells         {}
foreach flavor $vt_flavors {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_[dict get $vt_suffixes $flavor]
  }
}
set layer_tech           $platform_dir/KLayout/asap7.lyt
set cell_gds_files       [lmap flavor $vt_flavors {
                            string cat $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffixes $flavor]_220121a.gds
                          }]
set empty_cells          {fakeram.*}

# ----------------------------------------------------------------------------
# Functional patch on the spares
# ----------------------------------------------------------------------------

# Release 1.3 was release 1.2's base layers with a patch in the metal
# layers, and release 1.4 keeps that trial. The units whose RTL changed have
# every register proved against the new netlist, and the registers that the
# new RTL adds start from their reset values where the patch is matched to
# the old logic.
set eco_units            {u_registers u_normalize}
set eco_resets           {u_normalize/clip_latched 12 u_registers/clip 12 u_registers/clip_register 12}

# A patch net whose loads lie further than this from its driver, in um,
# drives them through a spare buffer beside the driver, 0 for none. At
# 25 um release 1.3's patch took 49 buffers, lost 200 ps of setup and kept
# its slew misses, since the buffers stand beside the drivers and the
# loads stay far, so it is off.
set eco_buffer_reach     0.0

# Nets that the RTL keeps with release 1.2's offsets, before and after the
# lane gating, each beside the net that takes its place
set eco_splices          {u_normalize/raw_offsets_base u_normalize/raw_offsets
                          u_normalize/offsets_base     u_normalize/offsets}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------

# Stages timed with propagated clocks, on global routes and on extracted
# wires
set clocked_stages       {cts tree_repair global_route detail_route eco recover final function}
set global_routed_stages {global_route}
set routed_stages        {detail_route eco recover final function}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract blocks every signal layer over the whole die, so that it
# shows no gap between the block's own wires and a metal-only patch leaves
# it unchanged. The parent routes over the block on M8 and M9 between the
# supply straps, which the abstract keeps as they are.
set abstract_cover_layers {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

set picture_width        600

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

if {$design ne "genipap_aqm"} {
  source flow/$design.tcl
}
