# ============================================================================
# summary.tcl                         One line of figures for every stage
# ============================================================================

set report_dir [expr {[info exists ::env(BUILD_DIR)] ? "$::env(BUILD_DIR)/pnr/reports" : "build/pnr/reports"}]

proc read_metrics {file} {
  set metrics [dict create]
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict set metrics {*}$line
      }
    }
    close $channel
  }
  return $metrics
}

set stage  [lindex $argv 0]
set stages [lrange $argv 1 end]

set columns {
  setup_wns_func_ss   "func WNS"
  setup_tns_func_ss   "func TNS"
  setup_wns_shift_ss  "shift WNS"
  setup_tns_shift_ss  "shift TNS"
  hold_wns_func_ss    "hold SS"
  hold_wns_func_ff    "hold FF"
  overflow            "overflow"
  drc                 "DRC"
  cells               "cells"
  hold_buffers        "hold bufs"
  area                "area um2"
}

set header [format "%-14s" stage]
foreach {key title} $columns {
  append header [format " %10s" $title]
}

set lines [list $header]
foreach name $stages {
  set metrics [read_metrics $report_dir/$name.metrics]
  if {![dict size $metrics]} {
    continue
  }
  set line [format "%-14s" $name]
  foreach {key title} $columns {
    append line [format " %10s" [expr {[dict exists $metrics $key] ? [dict get $metrics $key] : "-"}]]
  }
  lappend lines $line
  if {$name eq $stage} {
    puts $header
    puts $line
  }
}

set channel [open $report_dir/summary.txt w]
puts $channel "Times in ps, setup at SS. Overflow in congested gcells, DRC in router markers."
puts $channel ""
puts $channel [join $lines \n]
close $channel
