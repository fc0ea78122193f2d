# ============================================================================
# pin_access.tcl                      Abstract's edge pins routed from a parent
# ============================================================================

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set work_dir $::env(ACCESS_DIR)
file mkdir $work_dir

proc fail {message} {
  puts "pin access: FAIL, $message"
  exit 1
}

read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in the abstract"
}

# ----------------------------------------------------------------------------
# Parent
# ----------------------------------------------------------------------------

# The macro stands 30 um inside a parent of its own, with one net from a
# parent port to the first signal pin on each of its edges
set margin 30
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set offset [expr {$margin * $dbu}]
set width  [$master getWidth]
set height [$master getHeight]

set chip  [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
set block [odb::dbBlock_create $chip parent]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $offset}] [expr {$height + 2 * $offset}]]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $offset $offset
$inst setPlacementStatus FIRM

set edges [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set edge [expr {[$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" :
                  [$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : "inside"}]
  if {![dict exists $edges $edge]} {
    dict set edges $edge [$mterm getName]
  }
}
foreach {edge pin} $edges {
  set net [odb::dbNet_create $block net_$edge]
  [$inst findITerm $pin] connect $net
  odb::dbBTerm_create $net port_$edge
}

source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_min_layer-$route_max_layer
global_route
detailed_route -output_drc $work_dir/drc.rpt

set unrouted {}
foreach {edge pin} $edges {
  if {[[$block findNet net_$edge] getWire] eq "NULL"} {
    lappend unrouted $pin
  }
}
set violations 0
if {[file exists $work_dir/drc.rpt]} {
  set channel [open $work_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
if {[llength $unrouted] || $violations} {
  fail "[llength $unrouted] pins not reached ([join $unrouted {, }]), $violations router violations"
}
puts "pin access: PASS, [join [lmap {edge pin} $edges { string cat "$pin ($edge)" }] {, }] reached from the parent, 0 router violations"
