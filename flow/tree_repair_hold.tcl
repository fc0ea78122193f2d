# ============================================================================
# tree_repair_hold.tcl                Hold repair at FF behind the tree
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

open_corner tree_repair_setup ff
set hold_buffers [count_hold_buffers]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold, and their buffers go into the
# strips kept free along the pin edges
estimate_parasitics -placement
puts [format "tree_repair: at FF before hold repair, hold WNS %.1f ps" [hold_slack]]
repair_hold_guarded tree_repair $hold_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "tree_repair: at FF after hold repair, hold WNS %.1f ps" [hold_slack]]
report_hold_buffers tree_repair $hold_buffers ff

write_db $build_dir/pnr/tree_repair_hold.odb
