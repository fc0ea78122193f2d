# ============================================================================
# floorplan.tcl                       Die, rows, macros, pins and taps
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area from the netlist, flip-flops at their scan flop's area
# ----------------------------------------------------------------------------

set scan_master [[ord::get_db] findMaster $scan_flop_ref]
set scan_area   [master_area $scan_master]

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match $flop_pattern [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core height is a whole number of row groups, so that the top edge of
# the core lies on the macro pin tracks and the line buffer banks sit flush
# with it on track.
if {$core_row_count % $row_group != 0} {
  error "core_row_count $core_row_count is not a whole number of row groups"
}
set core_width  [expr {$core_site_count * $site_width}]
set core_height [expr {$core_row_count * $row_height}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2 (%d flip-flops at %.4f), macros %.1f um2" \
        $cell_area $flop_count $scan_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
        $core_width $core_height $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set map_banks  [find_macros "u_map/u_bank_*/u_macro"]
set line_banks [find_macros "u_line_buffer/u_bank_*/u_macro"]

# Map banks to the north-east, bank 1 at the east edge and bank 0 beside it,
# pins facing west towards the logic
set map_bank_1 [lindex $map_banks 1]
set map_bank_0 [lindex $map_banks 0]
set map_width  [inst_width $map_bank_1]
set map_height [inst_height $map_bank_1]
set map_y      [snap_down [expr {$core_y1 - $map_height}] $macro_pin_pitch]
set map_1_x    [expr {$core_x1 - $map_width}]
set map_0_x    [expr {$map_1_x - $map_gap - $map_width}]
place_macro -macro_name [$map_bank_1 getName] -location [list $map_1_x $map_y] -orientation R0 -exact
place_macro -macro_name [$map_bank_0 getName] -location [list $map_0_x $map_y] -orientation R0 -exact

# Line buffer banks to the north-west in two columns of two, the west column
# mirrored so that both columns face the channel between them
set line_width  [inst_width [lindex $line_banks 0]]
set line_height [inst_height [lindex $line_banks 0]]
set west_x      $core_x0
set east_x      [expr {$core_x0 + $line_width + $line_gap}]
set upper_y     [snap_down [expr {$core_y1 - $line_height}] $macro_pin_pitch]
set lower_y     [snap_down [expr {$upper_y - $line_height - $line_stack_gap}] $macro_pin_pitch]
foreach inst $line_banks {x y orientation} [list $west_x $upper_y MY $west_x $lower_y MY \
                                                 $east_x $upper_y R0 $east_x $lower_y R0] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [concat $map_banks $line_banks] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channels between the banks and a strip along the west pin edge of map
# bank 0 are closed to global placement but open to the legalizer, so that
# the hold buffers of the macro inputs find room next to the pins later
set line_channel_x0 [expr {$west_x + $line_width}]
set line_channel_x1 $east_x
set map_channel_x0  [expr {$map_0_x + $map_width}]
set map_channel_x1  $map_1_x
create_blockage -soft -region [list $line_channel_x0 $lower_y $line_channel_x1 $core_y1]
create_blockage -soft -region [list $map_channel_x0 $map_y $map_channel_x1 $core_y1]
create_blockage -soft -region [list [expr {$map_0_x - $pin_edge_depth}] $map_y $map_0_x $core_y1]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Release 1.0 placed the pins by edge: pixels on the west edge below the
# line buffer, records and offsets on the east edge below the map banks,
# and registers, interrupt, resets and scan on the south edge with the clock
# at its middle. genipap_aqm keeps every pin's shape and place, which the
# parent is built around, and a derivative keeps their edges and order.
source $pin_script

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "Floorplan: taps %.1f um2, utilization %.2f%%" $tap_area \
        [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

write_db $build_dir/pnr/floorplan.odb
