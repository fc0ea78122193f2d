# ============================================================================
# recover_hold.tcl                    Threshold swaps written, hold at FF
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# FF alone, so that no slow clock-to-output hides a hold miss
foreach lib $fast_lib_files {
  read_liberty $lib
}
read_db $build_dir/pnr/eco.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swaps chosen at SS
# ----------------------------------------------------------------------------

set swap_file $build_dir/pnr/reports/recover_swaps.txt
set channel [open $swap_file]
set lines [split [read $channel] \n]
close $channel

set count 0
foreach line $lines {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line name old_name new_name round
  set inst   [$block findInst $name]
  set target [$db findMaster $new_name]
  if {$inst eq "NULL" || $target eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
    error "Recover: $swap_file does not fit eco.odb at $name ($old_name to $new_name)"
  }
  if {![same_footprint [$inst getMaster] $target]} {
    error "Recover: $old_name and $new_name differ in footprint"
  }
  $inst swapMaster $target
  incr count
}
puts "Recover: $count swaps from $swap_file applied"

global_connect
check_vt_share recover

# The database is written before any extraction, which would drop the
# router's patches. It is removed again if hold fails below.
write_db $build_dir/pnr/recover.odb

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

read_routed_parasitics recover
set ::clock_tree_built 1
read_constraints

set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/pnr/reports/recover_hold_ff.rpt
puts [format "Recover: at FF, hold WNS %.1f ps (floor %.1f ps), setup WNS %.1f ps" \
        $hold_slack $eco_hold_floor $setup_slack]

if {$hold_slack < $eco_hold_floor} {
  file delete $build_dir/pnr/recover.odb
  error [format "Recover: hold at FF %.1f ps is below the floor of %.1f ps" $hold_slack $eco_hold_floor]
}
