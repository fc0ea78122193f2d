# ============================================================================
# common.tcl                          Procedures used by every flow stage
# ============================================================================

set_thread_count $thread_count

# Options that only the installed layout tool takes, by command, from the
# hook file of the tools folder
set tool_options [dict create]
if {[file exists tools/pnr_hooks.tcl]} {
  source tools/pnr_hooks.tcl
}

proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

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
  expr {double([dict get $counts SL]) / $total}
}

proc check_vt_share {stage} {
  set share [report_cell_mix $stage]
  if {$share > $::slvt_cap} {
    error [format "%s: SLVT share %.1f%% is over the cap of %.0f%%" $stage [expr {100 * $share}] \
             [expr {100 * $::slvt_cap}]]
  }
}

# Outline, site, pins and obstructions on the routing layers must match, so
# that a swap leaves every wire where it was. Only the implant layers may
# differ between flavors.
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

set footprints [dict create]
proc same_footprint {from to} {
  set key [list [$from getName] [$to getName]]
  if {![dict exists $::footprints $key]} {
    dict set ::footprints $key [expr {[$from getWidth] == [$to getWidth] &&
      [$from getHeight] == [$to getHeight] && [[$from getSite] getName] eq [[$to getSite] getName] &&
      [master_shapes $from] eq [master_shapes $to]}]
  }
  dict get $::footprints $key
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Clock wires are estimated on the layer they are routed on, not with the
# platform's average, which is nearly three times as resistive
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc is_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Nets of a clock network from its root net, through buffers, inverters and
# if asked clock gates
proc clock_network_nets {root {through_gates 1}} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [is_clock_gate $inst] && [is_clock_pin $iterm]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  dict keys $found
}

# Flip-flop clock pins on one net
proc flop_clock_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]] && [is_clock_pin $iterm]} {
      incr count
    }
  }
  return $count
}

# Layers and the capacity kept back for detailed routing
proc set_global_route_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer share} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Loads, buffers and the largest fanout of one net behind a port
proc report_fanout_tree {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set repeaters 0
  set loads 0
  set widest 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        incr repeaters
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  puts "Fanout of $port: $loads loads behind $repeaters buffers, at most $widest on one net"
  list $loads $repeaters $widest
}

# Latency and skew of every clock into a report, and one line each
proc report_clock_tree {stage} {
  file mkdir $::build_dir/pnr/reports
  set file $::build_dir/pnr/reports/${stage}_clocks.rpt
  # With two corners loaded, the figures are those of SS and both go into
  # the report
  if {[info exists ::corner_names]} {
    set channel [open $file w]
    foreach corner $::corner_names {
      with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
      puts $channel "Corner $corner\n$text"
      with_output_to_variable text { report_clock_skew -corner $corner -digits 1 }
      puts $channel $text
    }
    close $channel
    with_output_to_variable latency { report_clock_latency -corner [lindex $::corner_names 0] -digits 1 }
  } else {
    with_output_to_variable latency { report_clock_latency -digits 1 }
    with_output_to_variable skew { report_clock_skew -digits 1 }
    set channel [open $file w]
    puts $channel $latency
    puts $channel $skew
    close $channel
  }

  set clock ""
  set ranges [dict create]
  foreach line [split $latency \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      continue
    }
    if {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      if {[dict exists $ranges $clock]} {
        lassign [dict get $ranges $clock] low high
        set early [expr {min($early, $low)}]
        set late  [expr {max($late, $high)}]
      }
      dict set ranges $clock [list $early $late]
    }
  }
  # The spread holds the early and late derates too, so it reads above the
  # skew that sign-off takes from the mean arrivals
  set lows {}
  set highs {}
  dict for {clock range} $ranges {
    lassign $range early late
    lappend lows $early
    lappend highs $late
    set limit [expr {[dict exists $::clock_latency_limits $clock] ? [dict get $::clock_latency_limits $clock] : ""}]
    set spread [expr {$late - $early}]
    puts [format "%s: clock %s latency %.1f to %.1f ps%s, spread %.1f ps%s" $stage $clock $early $late \
            [expr {$limit eq "" ? "" : ($late <= $limit ? " (limit $limit)" : " (OVER $limit)")}] $spread \
            [expr {$spread <= $::clock_skew_limit ? "" : " (OVER $::clock_skew_limit)"}]]
  }
  if {[llength $lows]} {
    set spread [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    puts [format "%s: all clocks latency %.1f to %.1f ps, spread %.1f ps%s" $stage \
            [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $spread \
            [expr {$spread <= $::clock_skew_limit ? "" : " (OVER $::clock_skew_limit)"}]]
  }
  return $ranges
}

# ----------------------------------------------------------------------------
# Corners, parasitics and stage figures
# ----------------------------------------------------------------------------

# SS and FF in one session, for repair. Forwarded clocks mix the corners
# here, so their paths are judged in the one-corner reports.
proc open_stage_corners {stage} {
  set ::corner_names {ss ff}
  define_corners {*}$::corner_names
  foreach lib $::lib_files {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_lib_files {
    read_liberty -corner ff $lib
  }
  read_db $::build_dir/pnr/$stage.odb
  set ::clock_tree_built 1
  read_constraints
  set_clock_wire_rc
}

# Routed wires are extracted with the platform's rules, one SPEF for every
# corner loaded, since the kit has one set of rules
proc read_routed_parasitics {stage} {
  set spef $::build_dir/pnr/$stage.spef
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  if {[info exists ::corner_names]} {
    foreach corner $::corner_names {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc metrics_file {stage} {
  file mkdir $::build_dir/pnr/reports
  return $::build_dir/pnr/reports/$stage.metrics
}

proc clear_metrics {stage} {
  close [open [metrics_file $stage] w]
}

proc write_metric {stage key value} {
  set channel [open [metrics_file $stage] a]
  puts $channel "$key $value"
  close $channel
}

proc read_metrics {stage} {
  set metrics [dict create]
  if {[file exists [metrics_file $stage]]} {
    set channel [open [metrics_file $stage]]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict set metrics {*}$line
      }
    }
    close $channel
  }
  return $metrics
}

# Markers in a report of the detailed router's checker
proc count_drc_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc read_metric_or {stage key default} {
  set metrics [read_metrics $stage]
  if {[dict exists $metrics $key]} {
    return [dict get $metrics $key]
  }
  return $default
}
