# ============================================================================
# global_route.tcl                    Global routing and repair on its wires
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

open_stage_corners tree_repair
clear_metrics global_route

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
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps before repair" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0 || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_file
  estimate_parasitics -global_routing
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF has no antenna rules, so this is expected to find none
set antennas [check_antennas]
write_metric global_route antennas $antennas

# ----------------------------------------------------------------------------
# Reports and result
# ----------------------------------------------------------------------------

global_connect
report_clock_tree global_route
report_stage_timing global_route
check_vt_share global_route

write_db $build_dir/pnr/global_route.odb
