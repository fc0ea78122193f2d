# ============================================================================
# common.tcl                          Procedures used by every flow stage
# ============================================================================

set_thread_count $thread_count

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

# The flow times func with scan_en free, so that repair sees the shift paths
proc read_constraints {} {
  set ::sdc_mode place
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}

proc open_stage {stage} {
  read_libraries
  read_db $::build_dir/pnr/$stage.odb
  read_constraints
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc inst_width {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc inst_height {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([[$inst getMaster] getHeight]) / $dbu}
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-9) * $pitch}
}

# The netlist is flat, so its names hold escaped dividers
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Macros in the order of their names, so that bank 0 comes first
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain_name $inst]]} {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  if {![llength $found]} {
    error "no macro matches $pattern"
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# Worst paths, slacks and design rules of a stage, into the reports folder
proc report_stage_timing {stage} {
  file mkdir $::build_dir/pnr/reports
  set file $::build_dir/pnr/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] \
          [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
          [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Cells by threshold, taps and fill left out
proc report_cell_mix {stage} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $total \
          [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
          [expr {100.0 * [dict get $counts SL] / $total}]]
}
