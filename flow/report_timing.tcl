# ============================================================================
# report_timing.tcl                   Timing of the placed design by mode
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set mode  $::env(TIMING_MODE)
set stage detail_place

read_libraries
read_db $build_dir/pnr/$stage.odb
set ::sdc_mode $mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl

estimate_parasitics -placement

file mkdir $build_dir/pnr/reports
set file $build_dir/pnr/reports/${stage}_${mode}.rpt
check_setup -verbose > $file
report_checks -path_delay max -group_path_count 5 -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_clock_properties >> $file
puts [format "%s in %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
