# ============================================================================
# global_route.tcl                    Setup at SS on the global routes
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

open_corner global_route_hold ss
set hold_buffers [count_hold_buffers]

set_global_route_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set setup_before [setup_slack]
set hold_before  [hold_slack]
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps at SS after hold repair" $setup_before $hold_before]

if {$setup_before < 0 || $hold_before < 0 || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_setup_after_hold $setup_margin
  if {$hold_before < 0} {
    repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/pnr/reports/global_route_congestion.rpt
  estimate_parasitics -global_routing
  puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps at SS after repair" [setup_slack] [hold_slack]]
}
check_placement -verbose
report_hold_buffers global_route $hold_buffers ss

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
report_stage_hold_buffers global_route
check_vt_share global_route

write_db $build_dir/pnr/global_route.odb
