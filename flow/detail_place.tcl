# ============================================================================
# detail_place.tcl                    Repair and legal placement
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

open_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports and result
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing detail_place
report_cell_mix detail_place

write_db  $build_dir/pnr/detail_place.odb
write_def $build_dir/pnr/detail_place.def
