# ============================================================================
# report_stage.tcl                    Timing of one stage, mode and corner
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

set stage  $::env(REPORT_STAGE)
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set tag    ${mode}_$corner

# One corner a session, as sign-off times it, so that forwarded clocks do
# not mix the corners
if {$corner eq "ff"} {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db $build_dir/pnr/$stage.odb

if {$stage in $clocked_stages} {
  set ::clock_tree_built 1
}
set ::sdc_mode $mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_clock_wire_rc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$stage in $routed_stages} {
  set spef $build_dir/pnr/reports/${stage}_$tag.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {$stage in $global_routed_stages} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Paths and figures
# ----------------------------------------------------------------------------

set file $build_dir/pnr/reports/${stage}_$tag.rpt
check_setup -verbose > $file
report_checks -path_delay max -group_path_count 5 -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
if {$stage in $clocked_stages} {
  report_clock_latency -digits 1 >> $file
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
write_metric $stage setup_wns_$tag [format %.1f $setup_wns]
write_metric $stage setup_tns_$tag [format %.1f $setup_tns]
write_metric $stage hold_wns_$tag  [format %.1f $hold_wns]

# Cells without taps and fillers, and their area
if {$mode eq "func" && $corner eq "ss"} {
  set cells 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
  }
  write_metric $stage cells $cells
  write_metric $stage area [format %.1f $area]
  write_metric $stage hold_buffers [count_hold_buffers]
  write_metric $stage slew_violations [sta::max_slew_violation_count]
}

puts [format "%s in %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode \
        [string toupper $corner] $setup_wns $setup_tns $hold_wns]
