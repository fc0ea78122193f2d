# ============================================================================
# scan_stitch.tcl                     Scan chains by clock gate and place
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

open_stage spares

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "only $flop_count scan flops"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops behind one clock gate share a branch of the tree. A hop from one
# branch to another meets the skew between them and needs hold buffers,
# which toggle with the functional data too, so each chain takes the flops
# of one gate together.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# The flops are cut into vertical stripes of equal count, one chain each.
# In a stripe the gates' groups are taken by their mean height, each group
# from bottom to top or back, in turn.
set by_x [lsort -real -index 1 $flops]
set chains {}
set crossings 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first  [expr {$chain * $flop_count / $scan_chain_count}]
  set last   [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set groups [dict create]
  foreach entry [lrange $by_x $first $last] {
    dict lappend groups [clock_domain [lindex $entry 0]] $entry
  }
  set heights {}
  dict for {domain members} $groups {
    set sum 0.0
    foreach entry $members {
      set sum [expr {$sum + [lindex $entry 2]}]
    }
    lappend heights [list $domain [expr {$sum / [llength $members]}]]
  }
  set order  {}
  set upward 1
  foreach entry [lsort -real -index 1 $heights] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 2 [dict get $groups [lindex $entry 0]]]
    set upward [expr {!$upward}]
  }
  incr crossings [expr {[dict size $groups] - 1}]
  lappend chains [lmap entry $order { lindex $entry 0 }]
}
puts "Scan stitch: $crossings hops between clock gates"

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so every hop inverts: the flop at position k of a chain
# holds scan_in inverted k times, and scan_out is inverted once per flop.
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc net_of_output {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set record [open $build_dir/pnr/scan_chains.txt w]
puts $record "# chain position inverted flop"
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set scan_in [find_port $block "scan_in\[$chain\]"]
  set in_net  [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }

  set previous $in_net
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    puts $record [format "%d %5d %d %s" $chain $position [expr {$position % 2}] [plain_name $inst]]
    set previous [net_of_output $block $inst]
    incr position
  }

  # scan_out is tied low in the netlist until here
  set scan_out [find_port $block "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  lappend lengths [llength $members]
  puts $record [format "%d   out %d scan_out\[%d\]" $chain [expr {[llength $members] % 2}] $chain]
}
close $record

puts "Scan stitch: $scan_chain_count chains of [join $lengths {, }] flops"

write_db $build_dir/pnr/scan_stitch.odb
