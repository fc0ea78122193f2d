# ============================================================================
# global_place.tcl                    Timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

open_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Timing and congestion
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage_timing global_place

global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/pnr/reports/global_place_congestion.rpt

write_db $build_dir/pnr/global_place.odb
