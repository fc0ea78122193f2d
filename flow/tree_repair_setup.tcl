# ============================================================================
# tree_repair_setup.tcl               Design rules and setup behind the tree
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

# Port budgets count from the mean clock arrival once the tree exists, so
# the constraints are read again with the tree built
open_corner cts ss
set hold_buffers [note_hold_buffers tree_repair]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design rules and setup at SS
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
detailed_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "tree_repair: at SS before hold repair, setup WNS %.1f ps, hold WNS %.1f ps" \
        [setup_slack] [hold_slack]]
write_metric tree_repair setup_before_hold [format %.1f [setup_slack]]
write_guarded_nets tree_repair
report_hold_buffers tree_repair $hold_buffers ss

write_db $build_dir/pnr/tree_repair_setup.odb
