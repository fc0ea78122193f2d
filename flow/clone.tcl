# ============================================================================
# clone.tcl                           Copies of late high-fanout registers
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/clone_split.tcl

open_stage detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers whose split gained slack in the trial
# ----------------------------------------------------------------------------

set kept {}
set trial [open $build_dir/pnr/reports/clone_trial.csv]
gets $trial
while {[gets $trial line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 7] eq "1"} {
    lappend kept [lindex $fields 0]
  }
}
close $trial

set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set registers [plain_name $inst] $inst
  }
}

set splits {}
foreach name $kept {
  if {![dict exists $registers $name]} {
    error "clone trial names $name, which is not in the database"
  }
  set inst   [dict get $registers $name]
  set before [register_slack $inst]
  set loads  [llength [lindex [fanout_tree [[$inst findITerm QN] getNet]] 1]]
  lappend splits [list $inst $before $loads]
}

# ----------------------------------------------------------------------------
# Split and repair
# ----------------------------------------------------------------------------

set records {}
foreach entry $splits {
  lassign $entry inst before loads
  lappend records [list $inst $before $loads [split_register $inst [copy_count $loads]]]
}
repair_split_nets

set split_slacks [dict create]
foreach entry $records {
  set inst [lindex $entry 0]
  dict set split_slacks $inst [group_slack $inst]
}

repair_timing -setup -setup_margin $clone_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $build_dir/pnr/reports/clone_registers.csv w]
puts $record "register,loads_before,copies,loads_after,slack_before_ps,slack_split_ps,slack_repair_ps,split_gain_ps,total_gain_ps"
set copy_total 0
puts [format "Clone: %-40s %5s %6s %-24s %7s %7s %7s %7s" register loads copies "loads after" before split repair gain]
foreach entry $records {
  lassign $entry inst before loads group_loads
  set split  [dict get $split_slacks $inst]
  set repair [group_slack $inst]
  incr copy_total [expr {[llength $group_loads] - 1}]
  puts $record [format "%s,%d,%d,%s,%.1f,%.1f,%.1f,%.1f,%.1f" [plain_name $inst] $loads \
                  [llength $group_loads] [join $group_loads /] $before $split $repair \
                  [expr {$split - $before}] [expr {$repair - $before}]]
  puts [format "Clone: %-40s %5d %6d %-24s %7.1f %7.1f %7.1f %7.1f" [plain_name $inst] $loads \
          [llength $group_loads] [join $group_loads /] $before $split $repair [expr {$split - $before}]]
}
close $record
puts "Clone: [llength $records] registers, $copy_total copies added"

report_stage_timing clone
check_vt_share clone

write_db $build_dir/pnr/clone.odb
