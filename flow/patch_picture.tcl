# ============================================================================
# patch_picture.tcl                   Picture of a metal patch's area
# ============================================================================

source flow/settings.tcl

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Supply straps dropped, so that the cells and the patch's wires show
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}

# The spares that carry the patch, highlighted, and the nets that it routed
set channel [open $::env(PICTURE_CELLS)]
set cells [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel

set left  1e12
set low   1e12
set right -1e12
set high  -1e12
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set left  [expr {min($left, $x0)}]
  set low   [expr {min($low, $y0)}]
  set right [expr {max($right, $x1)}]
  set high  [expr {max($high, $y1)}]
  select -type Inst -name $name -highlight 0
}
# Only the patch's own wires are drawn, in the colors of their layers
set patch_nets [dict create]
foreach name $nets {
  dict set patch_nets $name 1
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [string map {\\ ""} [$net getName]]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The patch's cells with a margin around them
set margin [expr {15.0 * $dbu}]
set area [lmap value [list [expr {$left - $margin}] [expr {$low - $margin}] \
                        [expr {$right + $margin}] [expr {$high + $margin}]] {
  expr {max(0.0, $value / $dbu)}
}]
save_image -area $area -width 900 $image_file
puts "Patch picture: [llength $cells] spares and [llength $nets] nets in $area um"
