# ============================================================================
# spares.tcl                          Spare cell clusters on a grid
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

open_stage global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows, obstacles and placed cells
# ----------------------------------------------------------------------------

# Row segments by height, since the macros split the rows
set row_lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [$row getSpacing]
}
set row_heights [lsort -integer [dict keys $row_lines]]
set first_box   [[lindex [$block getRows] 0] getBBox]
set row_height  [expr {[$first_box yMax] - [$first_box yMin]}]

# Fixed cells, macros and keep-outs that a cluster must not overlap
set obstacles {}
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock] || $status in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$status eq "PLACED"} {
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Clock domains of the placed flops
# ----------------------------------------------------------------------------

# A flop belongs to clk_axil when its clock passes the divider's gate
lassign [split $axil_gate_pin /] divider gate cell pin
set axil_net [[[$block findInst "$divider/$gate/$cell"] findITerm $pin] getNet]
set axil_flops {}
foreach net [clock_network_nets [$axil_net getName]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [is_clock_pin $iterm]} {
      set box [$inst getBBox]
      lappend axil_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set clock_net [[$block findBTerm clk] getNet]
set scan_en   [[$block findBTerm $scan_enable_port] getNet]

proc count_within {points x y reach} {
  set count 0
  foreach point $points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $reach} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Cells of a cluster as {name master role}, widest first so that rows fill
# evenly
proc cluster_cells {tag axil} {
  global spare_mix spare_flop spare_flops spare_gate spare_tie_low spare_tie_high
  set cells {}
  lappend cells [list spare_${tag}_icg [master_of $spare_gate] gate]
  for {set index 0} {$index < $spare_flops} {incr index} {
    lappend cells [list spare_${tag}_dff$index [master_of $spare_flop] flop]
  }
  if {$axil} {
    lappend cells [list spare_${tag}_icg_axil [master_of $spare_gate] gate_axil]
    for {set index 0} {$index < $spare_flops} {incr index} {
      lappend cells [list spare_${tag}_dff_axil$index [master_of $spare_flop] flop_axil]
    }
  }
  foreach {kind name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${tag}_$kind$index [master_of $name] logic]
    }
  }
  lappend cells [list spare_${tag}_tielo [master_of $spare_tie_low] tie_low]
  lappend cells [list spare_${tag}_tiehi [master_of $spare_tie_high] tie_high]
  lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
  }}} $cells
}

# Cells dealt into rows, each row taking the next cell while it is the
# shortest. Returns the rows and the widest row's width.
proc pack_rows {cells row_count} {
  set rows [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0]
  foreach cell $cells {
    set shortest 0
    for {set row 1} {$row < $row_count} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $cell 1] getWidth]}]
  }
  list $rows [tcl::mathfunc::max {*}$widths]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# The first row line at or above a height
proc row_index_at {y} {
  global row_heights
  set index 0
  foreach height $row_heights {
    if {$height >= $y} {
      return $index
    }
    incr index
  }
  return -1
}

# The row segment of a line that holds a span, as {xmin xmax orient}
proc segment_of {line x0 x1} {
  global row_lines row_heights
  foreach segment [dict get $row_lines [lindex $row_heights $line]] {
    lassign $segment x_min x_max
    if {$x0 >= $x_min && $x1 <= $x_max} {
      return $segment
    }
  }
  return ""
}

# A free place for a block of rows, as {first row, x}, searched outwards from
# the grid point in sites and rows
proc find_place {x y width row_count} {
  global row_heights obstacles keep_outs row_height site_width spare_search dbu
  set reach [expr {int($spare_search * $dbu)}]
  set best ""
  set best_distance 1e30
  set first_row [row_index_at [expr {$y - $row_count * $row_height / 2}]]
  if {$first_row < 0} {
    return ""
  }
  set row_reach [expr {int($spare_search * $dbu / $row_height)}]
  for {set shift [expr {-$row_reach}]} {$shift <= $row_reach} {incr shift} {
    set start [expr {$first_row + $shift}]
    set end   [expr {$start + $row_count - 1}]
    if {$start < 0 || $end >= [llength $row_heights]} {
      continue
    }
    set y0 [lindex $row_heights $start]
    set y1 [expr {[lindex $row_heights $end] + $row_height}]
    if {$y1 - $y0 != $row_count * $row_height} {
      continue
    }
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $site_width} {
      set x0 [expr {(($x - $width / 2 + $dx) / $site_width) * $site_width}]
      set x1 [expr {$x0 + $width}]
      set distance [expr {abs($dx) + abs(($y0 + $y1) / 2 - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      set inside 1
      for {set line $start} {$line <= $end} {incr line} {
        set segment [segment_of $line $x0 $x1]
        if {$segment eq "" || ($x0 - [lindex $segment 0]) % $site_width != 0} {
          set inside 0
          break
        }
      }
      set box [list $x0 $y0 $x1 $y1]
      if {!$inside || [overlaps $box $obstacles] || [overlaps $box $keep_outs]} {
        continue
      }
      set best [list $start $x0]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set pitch [expr {int($spare_pitch * $dbu)}]
set reach [expr {$spare_reach * $dbu}]
set columns [expr {int(round(double([$core dx]) / $pitch))}]
set lines   [expr {int(round(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

set clusters 0
set created  0
set skipped  {}
set axil_clusters 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $line * $pitch}]
    set tag [format "r%02dc%02d" $line $column]
    if {[count_within $cells $x $y $reach] == 0} {
      lappend skipped "$tag (no cells)"
      continue
    }
    set axil [expr {[count_within $axil_flops $x $y $reach] > 0}]
    set members [cluster_cells $tag $axil]
    lassign [pack_rows $members $spare_rows] packed width
    set width [expr {(($width + $site_width - 1) / $site_width) * $site_width}]
    set place [find_place $x $y $width $spare_rows]
    if {$place eq ""} {
      lappend skipped "$tag (no free place)"
      continue
    }
    lassign $place first_row x0

    # Cells
    set tie_low_net [odb::dbNet_create $block spare_${tag}_tie_low]
    set gate_nets [dict create]
    set roles [dict create]
    for {set offset 0} {$offset < $spare_rows} {incr offset} {
      set row_line [expr {$first_row + $offset}]
      set segment  [segment_of $row_line $x0 [expr {$x0 + $width}]]
      set cursor  $x0
      foreach member [lindex $packed $offset] {
        lassign $member name master role
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [lindex $segment 2]
        $inst setLocation $cursor [lindex $row_heights $row_line]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        dict lappend roles $role $inst
        incr created
      }
    }

    # Ties, gates and flops. The gates' functional enable is tied high, so
    # that the spare flops are clocked in every mode: a flop whose clock is
    # off in func would leave the scan input after it untimed there.
    set tie_high_net [odb::dbNet_create $block spare_${tag}_tie_high]
    [[lindex [dict get $roles tie_low] 0] findITerm L] connect $tie_low_net
    [[lindex [dict get $roles tie_high] 0] findITerm H] connect $tie_high_net
    foreach {gate_role flop_role clock} [list gate flop $clock_net gate_axil flop_axil $axil_net] {
      if {![dict exists $roles $gate_role]} {
        continue
      }
      set gate [lindex [dict get $roles $gate_role] 0]
      set gated [odb::dbNet_create $block "[$gate getName]_clock"]
      [$gate findITerm CLK] connect $clock
      [$gate findITerm ENA] connect $tie_high_net
      [$gate findITerm SE] connect $scan_en
      [$gate findITerm GCLK] connect $gated
      foreach flop [dict get $roles $flop_role] {
        [$flop findITerm CLK] connect $gated
        [$flop findITerm D] connect $tie_low_net
        [$flop findITerm SE] connect $scan_en
      }
    }
    foreach inst [dict get $roles logic] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_low_net
        }
      }
      $inst setDoNotTouch 1
    }
    foreach role {tie_low tie_high} {
      [lindex [dict get $roles $role] 0] setDoNotTouch 1
    }
    $tie_low_net setDoNotTouch 1
    $tie_high_net setDoNotTouch 1

    incr clusters
    incr axil_clusters $axil
  }
}

global_connect

puts [format "Spares: %d clusters of %d on a %.1f um grid, %d with a clk_axil gate, %d cells" \
        $clusters [expr {$lines * $columns}] $spare_pitch $axil_clusters $created]
if {[llength $skipped]} {
  puts "Spares: no cluster at [join $skipped {, }]"
}

write_db $build_dir/pnr/spares.odb
