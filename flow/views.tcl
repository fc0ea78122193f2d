# ============================================================================
# views.tcl                           Abstract, timing models and netlists
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# netlist, ss or ff: each timing model is written in a session of its own
# with only that corner loaded
set corner   $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

if {$corner eq "ff"} {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db $build_dir/pnr/final.odb

# The wires are extracted before the constraints are read, so that the
# port budgets count from the mean clock arrival of the routed tree
set spef_name [expr {$corner eq "netlist" ? "ss" : $corner}]
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$spef_name.spef
read_spef $view_dir/${design}_$spef_name.spef

# The models leave the clock port without a driver, which they would
# otherwise count into every arc
set ::clock_tree_built 1
set ::sdc_mode func
set ::sdc_views [expr {$corner ne "netlist"}]
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

if {$corner eq "netlist"} {
  write_verilog $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_power.v
  write_sdc $view_dir/$design.sdc
  write_abstract_lef $view_dir/$design.lef
  puts "Views: netlists, constraints and abstract written"
} else {
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  puts [format "Views: %s model written, setup WNS %.1f ps, hold WNS %.1f ps" [string toupper $corner] \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
