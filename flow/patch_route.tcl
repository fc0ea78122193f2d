# ============================================================================
# patch_route.tcl                     Metal patch routed on the base layout
# ============================================================================

# Run with PATCH_BASE (routed database of the base release) and
# PATCH_OPERATIONS (connection changes of the patch). Writes the patched
# database, its DEF and the list of rerouted nets into the level's pnr
# folder.

source flow/settings.tcl
source flow/common.tcl
source flow/eco_connect.tcl

read_libraries
read_db $::env(PATCH_BASE)
clear_metrics final
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [apply_operations $::env(PATCH_OPERATIONS)]

# ----------------------------------------------------------------------------
# Routing of the touched nets alone
# ----------------------------------------------------------------------------

# Every other net is held under dont_touch, which the router does not
# route again, so that the base's wires stay as they were. It may still
# move a held wire to make way, which the wire check after this stage
# finds, and the stage is then run with another seed. The touched nets lose their wires and are routed again: the
# patch's own nets, the base nets that it reads or takes pins from, and
# the tie nets of the spares that it uses.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set_global_route_layers
global_route -start_incremental
set rerouted {}
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net_name
}
global_route -end_incremental

set_thread_count $route_thread_count
set drc_file $build_dir/pnr/reports/patch_drc.rpt
set seed [expr {[info exists ::env(PATCH_SEED)] ? $::env(PATCH_SEED) : 0}]
detailed_route -output_drc $drc_file -or_seed $seed \
  -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
  -verbose 1
drt::check_drc -output_file $build_dir/pnr/reports/final_drc.rpt
set_thread_count $thread_count
set markers [count_drc_markers $build_dir/pnr/reports/final_drc.rpt]
set faults [check_wiring]
check_antennas

# The hold on the base's nets is taken off again, so that the database is
# the base's in every other respect
foreach net $held {
  $net setDoNotTouch 0
}

write_metric final drc $markers
write_metric final nets_rerouted [llength $rerouted]
puts "Patch: [llength $rerouted] nets routed again with seed $seed, [llength $held] held, $markers router violations, $faults wiring faults"

set channel [open $build_dir/pnr/patch_nets.txt w]
puts $channel [join $rerouted \n]
close $channel

write_db  $build_dir/pnr/final.odb
write_def $build_dir/pnr/final.def

# GDS merge inputs, as the final stage writes them
set channel [open $build_dir/pnr/final_gds.txt w]
puts $channel "def $build_dir/pnr/final.def"
puts $channel "top $design"
puts $channel "tech $layer_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $channel "lef $lef"
}
foreach gds $cell_gds_files {
  puts $channel "gds $gds"
}
foreach pattern $empty_cells {
  puts $channel "empty $pattern"
}
close $channel
