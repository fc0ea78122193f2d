# ============================================================================
# clone_trial.tcl                     Trial split of every clone candidate
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/clone_split.tcl

open_stage detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack before the split
# ----------------------------------------------------------------------------

lassign [find_candidates] candidates passed_over

# ----------------------------------------------------------------------------
# Every candidate split at once
# ----------------------------------------------------------------------------

# All splits are judged on one timing state, after the new nets are
# buffered but before any timing repair, so that each figure is the split's
# own gain
set trials {}
foreach candidate $candidates {
  lassign $candidate inst slack loads
  set group_loads [split_register $inst [copy_count $loads]]
  lappend trials [list $inst $slack $loads $group_loads]
}
repair_split_nets

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

file mkdir $build_dir/pnr/reports
set record [open $build_dir/pnr/reports/clone_trial.csv w]
puts $record "register,loads_before,copies,loads_after,slack_before_ps,slack_split_ps,gain_ps,kept,reason"
set kept_count 0
foreach trial $trials {
  lassign $trial inst before loads group_loads
  set after [group_slack $inst]
  set gain  [expr {$after - $before}]
  if {$gain > $clone_min_gain} {
    set kept 1
    set reason "split gains slack"
    incr kept_count
  } else {
    set kept 0
    set reason "split gains no slack"
  }
  puts $record [format "%s,%d,%d,%s,%.1f,%.1f,%.1f,%d,%s" [plain_name $inst] $loads \
                  [llength $group_loads] [join $group_loads /] $before $after $gain $kept $reason]
  puts [format "Clone trial: %-40s %5d loads, %2d copies, %7.1f -> %7.1f ps, %s" \
          [plain_name $inst] $loads [llength $group_loads] $before $after $reason]
}
foreach entry [lsort -integer -decreasing -index 1 $passed_over] {
  lassign $entry name loads slack reason
  puts $record [format "%s,%d,0,,%.1f,,,0,%s" $name $loads $slack $reason]
}
close $record
puts "Clone trial: [llength $trials] registers split, $kept_count kept, [llength $passed_over] passed over"

write_db $build_dir/pnr/clone_trial.odb
