# ============================================================================
# recover.tcl                         Threshold swaps chosen by slack at SS
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# SS alone. The routed wires are read before the constraints, as in the ECO,
# so that the port budgets count from the routed tree's mean arrival.
read_libraries
read_db $build_dir/pnr/eco.odb
read_routed_parasitics recover
set ::clock_tree_built 1
read_constraints
clear_metrics recover

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Figures of a round
# ----------------------------------------------------------------------------

# Leakage of the standard cells, the macros' own taken off the total
proc cell_leakage_mw {} {
  set power [sta::design_power [sta::cmd_corner]]
  expr {1e3 * ([lindex $power 2] - [lindex $power 18])}
}

proc setup_wns {} {
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc hold_wns {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------

# Flavors from the fastest to the slowest, by master name suffix
set vt_steps [lmap flavor $recover_vt_order { dict get $vt_suffixes $flavor }]

proc vt_flavor {master_name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> suffix]} {
    return $suffix
  }
  return ""
}

# The next slower flavor of the same cell and size, or nothing
proc slower_master {master} {
  set name [$master getName]
  set flavor [vt_flavor $name]
  set index [lsearch -exact $::vt_steps $flavor]
  if {$flavor eq "" || $index < 0 || $index == [llength $::vt_steps] - 1} {
    return ""
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_[lindex $::vt_steps $index+1] target_name
  set target [$::db findMaster $target_name]
  if {$target eq "NULL" || ![llength [get_lib_cells -quiet */$target_name]]} {
    return ""
  }
  if {![same_footprint $master $target]} {
    puts "Recover: $name and $target_name differ in footprint, not swapped"
    return ""
  }
  return $target
}

# The clock network is left as built: a slower buffer or gate there moves
# the arrivals that hold was repaired against. Flip-flops may change, since
# their clock-to-output and setup time are timed here and their hold is
# checked at FF afterwards.
set clock_nets [dict create]
foreach net [clock_network_nets clk] {
  dict set clock_nets $net 1
}

# Cells are found through the timer, which keeps its own handle on each
set eligible {}
set sta_cells [dict create]
set kept_clock 0
foreach cell [get_cells *] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [vt_flavor [$master getName]] eq ""} {
    continue
  }
  # Spare cells keep the fast flavor that a later patch on them needs
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$inst isDoNotTouch]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set on_clock [is_clock_gate $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [$iterm getNet]]} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr kept_clock
    continue
  }
  lappend eligible $inst
  dict set sta_cells $inst $cell
}
puts "Recover: [llength $eligible] cells may change, $kept_clock clock network cells kept"

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

proc vt_mix {} {
  set mix [dict create]
  foreach suffix $::vt_steps {
    dict set mix $suffix [list 0 0.0]
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set suffix [vt_flavor [$master getName]]
    if {[$master isBlock] || [$master getType] ne "CORE" || $suffix eq "" ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lassign [dict get $mix $suffix] count area
    dict set mix $suffix [list [incr count] [expr {$area + [master_area $master]}]]
  }
  return $mix
}

set mix_before [vt_mix]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set start_setup   [setup_wns]
set start_hold    [hold_wns]
set start_leakage [cell_leakage_mw]
set start_faults  [electrical_violations]
puts [format "Recover: start, setup WNS %.1f ps, hold WNS %.1f ps at SS, cell leakage %.4f mW, %d slew and load violations" \
        $start_setup $start_hold $start_leakage $start_faults]
puts "Recover: report_power at SS before the swaps"
report_power -digits 5

# A start under the setup floor keeps its own figure as the floor of the
# worst slack, so that the swaps off the critical cones still go ahead.
# Each swap still keeps the full floor through its cell (cell_floor below),
# because the flow reads the port budgets up to 26 ps worse than sign-off,
# and a floor lowered to a port path's figure let every register path fall
# to it. Hold under its floor stops recovery.
set setup_floor [expr {min($recover_setup_floor, $start_setup)}]
if {$setup_floor < $recover_setup_floor} {
  puts [format "Recover: the start is below the setup floor, which is taken as %.1f ps" $setup_floor]
}
if {$start_hold < $eco_hold_floor} {
  puts "Recover: the start is below the hold floor, no cell is swapped"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

proc refresh_port_reference {} {
  read_constraints
  read_spef $::build_dir/pnr/recover.spef
}

# Worst slack over the pins of a cell, unconstrained pins aside
proc cell_slack {inst} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [dict get $::sta_cells $inst]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# This round's swaps on paths under a floor, loading a net of one, or
# driving a side input of a cell on one. The timer takes the slowest edge
# over every input of a cell, so a side input can slow the path too.
proc cells_on_failing_paths {delay floor swapped} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max [expr {$floor - 1e-3}] \
                  -group_path_count $::recover_paths -endpoint_path_count 1] {
    set nets {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $cell] {
        lappend nets {*}[get_nets -quiet -of_objects $pin]
      }
    }
    foreach net [lsort -unique $nets] {
      foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
        set inst [$::block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [dict exists $swapped $inst]} {
          dict set found $inst 1
        }
      }
    }
  }
  dict keys $found
}

# Drivers among this round's swaps of the nets with a slew or load violation
proc cells_with_violations {swapped} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst ne "NULL" && [dict exists $swapped $inst]} {
        dict set found $inst 1
      }
    }
  }
  dict keys $found
}

proc round_fails {} {
  expr {[setup_wns] < $::setup_floor || [hold_wns] < $::eco_hold_floor ||
        [electrical_violations] > $::start_faults}
}

# Each round takes every cell of one flavor a step slower, those with the
# most slack first. A swap is kept when the worst slack through the cell
# stays over the floor and the guard, which the timer gives incrementally.
# The guard covers the slower edges that the cell passes on to the cells
# behind it.
set swaps {}
set round 0
set cell_floor [expr {$recover_setup_floor + $recover_setup_guard}]
if {$start_hold >= $eco_hold_floor} {
  foreach from [lrange $vt_steps 0 end-1] {
    incr round
    set leakage_before [cell_leakage_mw]
    set started [clock seconds]

    set ranked {}
    foreach inst $eligible {
      if {[vt_flavor [[$inst getMaster] getName]] ne $from} {
        continue
      }
      set slack [cell_slack $inst]
      if {$slack ne "" && $slack >= $cell_floor} {
        lappend ranked [list $inst $slack]
      }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    set swapped [dict create]
    set refused 0
    foreach entry $ranked {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      set target [slower_master $master]
      if {$target eq ""} {
        continue
      }
      set slack [cell_slack $inst]
      if {$slack eq "" || $slack < $cell_floor} {
        incr refused
        continue
      }
      $inst swapMaster $target
      set slack [cell_slack $inst]
      if {$slack ne "" && $slack < $cell_floor} {
        $inst swapMaster $master
        incr refused
        continue
      }
      dict set swapped $inst $master
    }

    # The port budgets count from a register picked at the mean clock
    # arrival when the constraints are read, and the swapped flip-flops'
    # clock pins move that mean by up to 20 ps, so the constraints and
    # wires are read again before the round is judged
    refresh_port_reference

    # Swaps on the paths that still fall under a floor go back. If none of
    # them lies on such a path, the whole round goes back.
    set reverted 0
    for {set pass 0} {[round_fails] && $pass < $recover_passes} {incr pass} {
      set back [lsort -unique [concat \
        [cells_on_failing_paths max $setup_floor $swapped] \
        [cells_on_failing_paths min $eco_hold_floor $swapped] \
        [cells_with_violations $swapped]]]
      if {![llength $back]} {
        break
      }
      foreach inst $back {
        $inst swapMaster [dict get $swapped $inst]
        dict unset swapped $inst
        incr reverted
      }
      refresh_port_reference
    }
    if {[round_fails]} {
      dict for {inst master} $swapped {
        $inst swapMaster $master
      }
      incr reverted [dict size $swapped]
      set swapped [dict create]
      refresh_port_reference
    }

    dict for {inst master} $swapped {
      lappend swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName] $round]
    }
    set to [lindex $vt_steps $round]
    puts [format "Recover: round %d, %s to %s, %d cells swapped (%d ranked, %d refused by slack, %d reverted),\
                  cell leakage %.4f -> %.4f mW, setup WNS %.1f ps, hold WNS %.1f ps at SS, %d s" \
            $round $from $to [dict size $swapped] [llength $ranked] $refused $reverted \
            $leakage_before [cell_leakage_mw] [setup_wns] [hold_wns] [expr {[clock seconds] - $started}]]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set end_setup   [setup_wns]
set end_hold    [hold_wns]
set end_leakage [cell_leakage_mw]
puts "Recover: report_power at SS after the swaps"
report_power -digits 5
puts [format "Recover: end, setup WNS %.1f ps, hold WNS %.1f ps at SS, cell leakage %.4f -> %.4f mW (%.1f%% less),\
              %d cells swapped" $end_setup $end_hold $start_leakage $end_leakage \
        [expr {100.0 * ($start_leakage - $end_leakage) / $start_leakage}] [llength $swaps]]

# Threshold mix table
set mix_after [vt_mix]
set totals {}
foreach mix [list $mix_before $mix_after] {
  set count 0
  set area 0.0
  dict for {suffix entry} $mix {
    set count [expr {$count + [lindex $entry 0]}]
    set area  [expr {$area + [lindex $entry 1]}]
  }
  lappend totals [list $count $area]
}
puts "Recover: threshold mix, count and area before -> after"
puts [format "Recover:   %-5s %15s %15s %19s %19s" flavor "cells before" "cells after" "area before um2" "area after um2"]
foreach flavor $recover_vt_order suffix $vt_steps {
  set row {}
  foreach mix [list $mix_before $mix_after] total $totals {
    lassign [dict get $mix $suffix] count area
    lappend row [format "%6d %5.1f%%" $count [expr {100.0 * $count / [lindex $total 0]}]] \
                [format "%8.1f %5.1f%%" $area [expr {100.0 * $area / [lindex $total 1]}]]
  }
  puts [format "Recover:   %-5s %15s %15s %19s %19s" $flavor [lindex $row 0] [lindex $row 2] \
          [lindex $row 1] [lindex $row 3]]
}
check_vt_share recover

if {[llength $swaps] && ($end_setup < $setup_floor || $end_hold < $eco_hold_floor ||
                          [electrical_violations] > $start_faults)} {
  error "Recover: the result is below a floor"
}

# The swaps are written for the session at FF, which applies them to the
# routed database and checks hold
set channel [open $build_dir/pnr/reports/recover_swaps.txt w]
puts $channel "# Generated by flow/recover.tcl: instance, old master, new master, round"
foreach swap $swaps {
  puts $channel $swap
}
close $channel

# Swaps leave the wires as the ECO routed them
write_metric recover drc [read_metric_or eco drc 0]
write_metric recover swaps [llength $swaps]
write_metric recover leakage_before_mw [format %.4f $start_leakage]
write_metric recover leakage_after_mw  [format %.4f $end_leakage]
