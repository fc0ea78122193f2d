# ============================================================================
# global_route_setup.tcl              Global routing and setup at SS on it
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

# The router weighs nets by their slack, so it routes at SS
open_corner tree_repair ss
clear_metrics global_route
set hold_buffers [note_hold_buffers global_route]

set_global_route_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A route with overflow is kept for its congestion report, and the stage
# then fails, so that detailed routing never starts on it
set congestion_file $build_dir/pnr/reports/global_route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  puts "Global route: $message"
  global_route -allow_congestion -congestion_report_file $congestion_file -verbose
  set overflow [count_drc_markers $congestion_file]
  write_metric global_route overflow $overflow
  write_db $build_dir/pnr/global_route_congested.odb
  error "global route left $overflow congested places, see $congestion_file"
}
write_metric global_route overflow 0

# ----------------------------------------------------------------------------
# Design rules and setup at SS on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set setup_before [setup_slack]
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps at SS before repair" $setup_before [hold_slack]]

if {$setup_before < 0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
  puts [format "Global route: setup WNS %.1f ps at SS after repair" [setup_slack]]
}
write_guarded_nets global_route
report_hold_buffers global_route $hold_buffers ss

write_db $build_dir/pnr/global_route_setup.odb
