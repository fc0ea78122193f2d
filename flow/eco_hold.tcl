# ============================================================================
# eco_hold.tcl                        Hold ECO at FF on the routed design
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl
source flow/eco_route.tcl

open_corner detail_route ff eco_hold
set hold_buffers [count_hold_buffers]

set_global_route_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# Hold is repaired below a floor of a few ps only, and then to the ECO's
# margin
set hold_before [hold_slack]
puts [format "ECO: at FF before, hold WNS %.1f ps" $hold_before]

set changes 0
if {$hold_before < $eco_hold_floor} {
  set before [cell_states]
  global_route -start_incremental
  repair_hold_guarded eco $eco_hold_margin $eco_guarded_hold_margin
  set changes [route_changes eco_hold $before]
  read_routed_parasitics eco_hold
} else {
  write_metric eco drc [read_metric_or detail_route drc 0]
}
write_metric eco hold_changes $changes

puts [format "ECO: at FF after, hold WNS %.1f ps, %d cells changed" [hold_slack] $changes]
report_hold_buffers eco $hold_buffers ff

write_db $build_dir/pnr/eco_hold.odb
