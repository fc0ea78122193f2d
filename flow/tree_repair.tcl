# ============================================================================
# tree_repair.tcl                     Setup at SS after the hold buffers
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

open_corner tree_repair_hold ss
set hold_buffers [count_hold_buffers]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Setup and hold at SS
# ----------------------------------------------------------------------------

# Setup is repaired to the stage's margin only, since every cell that it
# speeds up costs power, and the routed slack comes back on extraction
estimate_parasitics -placement
set setup_aim $tree_setup_margin
puts [format "tree_repair: at SS after hold repair, setup WNS %.1f ps, hold WNS %.1f ps, setup aim %.1f ps" \
        [setup_slack] [hold_slack] $setup_aim]
if {[setup_slack] < $setup_aim} {
  repair_setup_after_hold $setup_aim
  detailed_placement
  estimate_parasitics -placement
}

# Hold at SS is repaired only where it misses the margin too
if {[hold_slack] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
report_hold_buffers tree_repair $hold_buffers ss

# ----------------------------------------------------------------------------
# Reports and result
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_clock_tree tree_repair
report_stage_timing tree_repair
report_stage_hold_buffers tree_repair
check_vt_share tree_repair

write_db $build_dir/pnr/tree_repair.odb
