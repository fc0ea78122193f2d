# ============================================================================
# clone_split.tcl                     Register copies for the clone stages
# ============================================================================

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

# The loads behind a register output through the buffers and inverters that
# repair put in, each with its polarity, and the repeaters and nets passed.
# A port or a clock pin in the tree rules the register out.
proc fanout_tree {net} {
  set leaves    {}
  set repeaters {}
  set nets      [list $net]
  set pending   [list [list $net 0]]
  set usable    1
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current parity
    if {[llength [$current getBTerms]]} {
      set usable 0
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        lappend repeaters $inst
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending [list $output [expr {$parity ^ [is_inverter $inst]}]]
        }
        continue
      }
      if {[is_clock_pin $iterm]} {
        set usable 0
      }
      lappend leaves [list $iterm $parity]
    }
  }
  list $usable $leaves $repeaters $nets
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Worst slack of any path into or out of a register
proc register_slack {inst} {
  set name  [get_full_name [sta::find_instance [$inst getName]]]
  set worst 1e9
  foreach pin_name {D QN} {
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin ne ""} {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}

# A register and its copies count by their worst member
proc group_slack {inst} {
  set block [ord::get_db_block]
  set worst [register_slack $inst]
  for {set index 1} {1} {incr index} {
    set copy [$block findInst "[$inst getName]_clone$index"]
    if {$copy eq "NULL"} {
      break
    }
    set worst [expr {min($worst, [register_slack $copy])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Load groups
# ----------------------------------------------------------------------------

# Splits the loads into groups of about equal count, each time across the
# longer side of their spread
proc split_by_place {leaves count} {
  if {$count <= 1 || [llength $leaves] <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves { lindex [iterm_place [lindex $leaf 0]] 0 }]
  set ys [lmap leaf $leaves { lindex [iterm_place [lindex $leaf 0]] 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed [lmap leaf $leaves { list [lindex [iterm_place [lindex $leaf 0]] $axis] $leaf }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
         [split_by_place [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc centroid {leaves} {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [iterm_place [lindex $leaf 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
}

proc copy_count {loads} {
  set copies [expr {int(ceil(double($loads) / $::clone_loads_per_copy))}]
  expr {max(2, min($::clone_max_copies, $copies))}
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Registers with enough loads on late paths, worst first, and the others of
# that fanout with the reason each is left alone. The reset synchronizers
# are never copied: copies of a last stage could settle a metastable first
# stage to different values.
proc find_candidates {} {
  set candidates {}
  set passed_over {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst] || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      continue
    }
    lassign [fanout_tree $qn] usable leaves
    set loads [llength $leaves]
    if {$loads < $::clone_min_fanout} {
      continue
    }
    set slack [register_slack $inst]
    set name  [plain_name $inst]
    if {[string match $::unchained_pattern $name]} {
      lappend passed_over [list $name $loads $slack "synchronizer"]
    } elseif {!$usable} {
      lappend passed_over [list $name $loads $slack "port or clock pin in its tree"]
    } elseif {$slack >= $::clone_slack_window} {
      lappend passed_over [list $name $loads $slack "slack above the window"]
    } else {
      lappend candidates [list $inst $slack $loads]
    }
  }
  list [lsort -real -index 1 $candidates] $passed_over
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

# Every copy takes the register's inputs, the scan input too, so in shift a
# copy holds what its original holds and the chains stay as stitched. The
# original keeps the scan successor and the load group nearest to it. Each
# copy is placed at the centre of its own group. Returns the group sizes,
# the original's first.
proc split_register {inst copies} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set qn [[$inst findITerm QN] getNet]
  lassign [fanout_tree $qn] usable leaves repeaters nets

  set scan_leaves {}
  set free_leaves {}
  foreach leaf $leaves {
    if {[[[lindex $leaf 0] getMTerm] getName] eq "SI"} {
      lappend scan_leaves $leaf
    } else {
      lappend free_leaves $leaf
    }
  }
  set groups [split_by_place $free_leaves $copies]

  lassign [$inst getLocation] origin_x origin_y
  set nearest 0
  set best 1e30
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centroid [lindex $groups $index]] x y
    set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set own [concat [lindex $groups $nearest] $scan_leaves]
  set groups [concat [list $own] [lreplace $groups $nearest $nearest]]

  # Old tree out
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach repeater $repeaters {
    odb::dbInst_destroy $repeater
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }

  set base_name [$inst getName]
  set master    [$inst getMaster]
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
  set inverter_master [$db findMaster ${::clone_inverter}_ASAP7_75t_$flavor]

  set group_loads {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign [centroid $group] x y
    if {$index == 0} {
      set net $qn
    } else {
      set driver [odb::dbInst_create $block $master "${base_name}_clone$index"]
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isOutputSignal] || $input_net eq "NULL"} {
          continue
        }
        [$driver findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
      set net [odb::dbNet_create $block "${base_name}_clone${index}_qn"]
      [$driver findITerm QN] connect $net
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }

    set inverted_net ""
    foreach leaf $group {
      lassign $leaf iterm parity
      if {!$parity} {
        $iterm connect $net
        continue
      }
      if {$inverted_net eq ""} {
        set inverter [odb::dbInst_create $block $inverter_master "${base_name}_split${index}_inv"]
        set inverted_net [odb::dbNet_create $block "${base_name}_split${index}_n"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      $iterm connect $inverted_net
    }
    lappend group_loads [llength $group]
  }
  return $group_loads
}

# Buffers for the new nets, legalized
proc repair_split_nets {} {
  global_connect
  estimate_parasitics -placement
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  detailed_placement
  estimate_parasitics -placement
}
