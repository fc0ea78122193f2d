# ============================================================================
# final.tcl                           Fillers, final database and DEF
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $build_dir/pnr/recover.odb
clear_metrics final

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Every gap in the rows is filled, the taps stay where they are
filler_placement $filler_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set gaps 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr gaps
  }
}
if {$gaps} {
  error "$gaps cells are not placed"
}

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Checks on the routed metal
# ----------------------------------------------------------------------------

set drc_file $build_dir/pnr/reports/final_drc.rpt
set_thread_count $route_thread_count
drt::check_drc -output_file $drc_file
set_thread_count $thread_count
set markers [count_drc_markers $drc_file]
write_metric final drc $markers
puts "Final: $markers router violations"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db  $build_dir/pnr/final.odb
write_def $build_dir/pnr/final.def

# Inputs of the GDS merge, which runs outside the layout tool
set channel [open $build_dir/pnr/final_gds.txt w]
puts $channel "def $build_dir/pnr/final.def"
puts $channel "top $design"
puts $channel "tech $layer_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $channel "lef $lef"
}
foreach gds $cell_gds_files {
  puts $channel "gds $gds"
}
foreach pattern $empty_cells {
  puts $channel "empty $pattern"
}
close $channel
