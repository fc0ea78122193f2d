# ============================================================================
# tree_repair.tcl                     Setup and hold repair behind the tree
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# Port budgets count from the mean clock arrival once the tree exists, so
# the constraints are read again with the tree built
open_stage_corners cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design rules and setup
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin
detailed_placement

# ----------------------------------------------------------------------------
# Hold at SS and FF
# ----------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold at every corner. Their buffers
# go into the strips kept free along the pin edges.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and result
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
report_clock_tree tree_repair
report_stage_timing tree_repair
check_vt_share tree_repair

write_db $build_dir/pnr/tree_repair.odb
