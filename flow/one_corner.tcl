# ============================================================================
# one_corner.tcl                      Repair sessions of one corner each
# ============================================================================

# With SS and FF loaded together, clk_axil takes the slow latency up to its
# divider at FF too, so hold would be judged on a clock that sign-off never
# times. Repair stages therefore run one session a corner, as sign-off
# does. Routed databases are extracted before the constraints are read, so
# that the port budgets count from the routed tree.
proc open_corner {stage corner {spef_name ""}} {
  if {$corner eq "ff"} {
    foreach lib $::fast_lib_files {
      read_liberty $lib
    }
  } else {
    read_libraries
  }
  read_db $::build_dir/pnr/$stage.odb
  if {$spef_name ne ""} {
    read_routed_parasitics $spef_name
  }
  set ::clock_tree_built 1
  read_constraints
  set_clock_wire_rc
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Hold repair names its buffers holdN
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [is_repeater $inst]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc count_hold_buffers {} {
  llength [hold_buffer_names]
}

# The first session of a stage notes the count it starts from, and the last
# one gives the stage's own
proc note_hold_buffers {stage} {
  set count [count_hold_buffers]
  write_metric $stage hold_buffers_input $count
  return $count
}

proc report_hold_buffers {stage before corner} {
  set count [count_hold_buffers]
  puts [format "%s: %d hold buffers added at %s, %d in the design" $stage [expr {$count - $before}] \
          [string toupper $corner] $count]
}

proc report_stage_hold_buffers {stage} {
  set input [read_metric_or $stage hold_buffers_input ""]
  if {$input eq ""} {
    error "$stage: no count of hold buffers from its first session"
  }
  set count [count_hold_buffers]
  puts [format "%s: %d hold buffers added, %d in the design" $stage [expr {$count - $input}] $count]
}

proc hold_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc setup_slack {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

# Setup repair after the hold session leaves the hold buffers alone and
# removes no buffer, so that it cannot undo the hold repair
proc repair_setup_after_hold {margin args} {
  set names [hold_buffer_names]
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
  }
  repair_timing -setup -setup_margin $margin -skip_buffer_removal {*}$args
  if {[llength $names]} {
    unset_dont_touch [get_cells $names]
  }
}

# ----------------------------------------------------------------------------
# Nets kept from hold buffers
# ----------------------------------------------------------------------------

# The FF session cannot see setup at SS. Left alone, it buffered the port
# net of m_axis_qp_tready, whose paths limit setup. The SS session before
# it therefore lists the nets of every path within this much of a setup
# miss, and hold buffers keep off them where they can. A hold buffer costs
# 25 to 30 ps at SS, and repair may chain two or three.
set setup_guard 100

proc guarded_nets_file {stage} {
  return $::build_dir/pnr/${stage}_guarded_nets.txt
}

proc write_guarded_nets {stage} {
  set nets [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $::setup_guard -group_path_count 100000 \
               -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set channel [open [guarded_nets_file $stage] w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  puts [format "%s: %d nets on the paths of %d endpoints within %.0f ps of a setup miss at SS" $stage \
          [dict size $nets] [llength $paths] $::setup_guard]
}

# Hold is repaired with buffers: the kit's delay cells (HB1xp67 to HB4xp67)
# are barred by the platform's DONT_USE pattern *xp*_ASAP7*, which
# dont_use_cells repeats. Ends that miss with the guarded nets closed are
# repaired again with them open, to the smaller guarded margin.
proc repair_hold_guarded {stage margin {guarded_margin ""}} {
  set channel [open [guarded_nets_file $stage]]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set nets [expr {[llength $names] ? [get_nets $names] : {}}]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  repair_timing -hold -hold_margin $margin {*}[tool_options repair_timing_hold]
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
  if {$guarded_margin eq ""} {
    set guarded_margin [expr {min($margin, $::guarded_hold_margin)}]
  }
  if {[hold_slack] < $guarded_margin} {
    puts [format "%s: hold WNS %.1f ps at FF with the guarded nets closed, repairing again to %.0f ps" \
            $stage [hold_slack] $guarded_margin]
    repair_timing -hold -hold_margin $guarded_margin {*}[tool_options repair_timing_hold]
  }
}
