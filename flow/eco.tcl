# ============================================================================
# eco.tcl                             Setup ECO at SS on the routed design
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl
source flow/eco_route.tcl

# The routed wires are read before the constraints, so that the port
# budgets count from the mean clock arrival of the routed tree, as at
# sign-off
open_corner eco_hold ss eco
set hold_buffers [count_hold_buffers]

set_global_route_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# What is left to fix at SS
# ----------------------------------------------------------------------------

proc violations {} {
  list [setup_slack] [hold_slack] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

lassign [violations] setup_slack hold_slack slews loads
puts [format "ECO: at SS before, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load violations" \
        $setup_slack $hold_slack $slews $loads]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set changes [read_metric_or eco hold_changes 0]
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_floor || $slews > 0 || $loads > 0} {
  set before [cell_states]
  global_route -start_incremental
  repair_design
  repair_setup_after_hold $eco_setup_margin -skip_pin_swap -skip_gate_cloning
  if {$hold_slack < $eco_hold_floor} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_timing_hold]
  }
  incr changes [route_changes eco $before]
  read_routed_parasitics eco
  lassign [violations] setup_slack hold_slack slews loads
}

write_metric eco changes $changes
puts [format "ECO: at SS after, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d load violations, %d cells changed" \
        $setup_slack $hold_slack $slews $loads $changes]
report_hold_buffers eco $hold_buffers ss

# ----------------------------------------------------------------------------
# Reports and result
# ----------------------------------------------------------------------------

global_connect
report_clock_tree eco
report_stage_timing eco
report_stage_hold_buffers eco
check_vt_share eco

write_db $build_dir/pnr/eco.odb
