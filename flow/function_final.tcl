# ============================================================================
# function_final.tcl                  Final database of the patched layout
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $build_dir/pnr/function.odb
clear_metrics final
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks on the routed metal
# ----------------------------------------------------------------------------

# The base layers are release 1.2's, fill included, so no cell is placed
# here
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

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

write_db  $build_dir/pnr/final.odb
write_def $build_dir/pnr/final.def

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
