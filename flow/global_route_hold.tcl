# ============================================================================
# global_route_hold.tcl               Hold at FF on the global routes
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

open_corner global_route_setup ff
set hold_buffers [count_hold_buffers]

set_global_route_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Hold at FF on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set hold_before [hold_slack]
puts [format "Global route: hold WNS %.1f ps at FF before repair" $hold_before]

if {$hold_before < 0} {
  global_route -start_incremental
  repair_hold_guarded global_route $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/pnr/reports/global_route_congestion.rpt
  estimate_parasitics -global_routing
  puts [format "Global route: hold WNS %.1f ps at FF after repair" [hold_slack]]
}
report_hold_buffers global_route $hold_buffers ff

write_db $build_dir/pnr/global_route_hold.odb
