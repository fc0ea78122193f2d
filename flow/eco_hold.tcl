# ============================================================================
# eco_hold.tcl                        Hold ECO at FF on the routed design
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl
source flow/eco_route.tcl

open_corner detail_route ff eco_hold
set hold_buffers [count_hold_buffers]

set_global_route_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# Hold is repaired below a floor of a few ps only, and then to the ECO's
# margin
set hold_before [hold_slack]
puts [format "ECO: at FF before, hold WNS %.1f ps" $hold_before]

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# Each listed register gets a clock buffer of its own where the hold of
# its data input at FF leaves room for the buffer's delay and the ECO
# margin. A scan input that the later clock breaks is repaired below.
set channel [open $build_dir/pnr/eco_skew.txt]
set skew_registers [split [string trim [read $channel]] \n]
close $channel

set skewed {}
foreach name $skew_registers {
  set slack [get_property [get_pins $name/D] slack_min]
  set hold_room [expr {$slack eq "INF" ? 1e6 : $slack}]
  if {$hold_room >= $useful_skew_hold_room} {
    lappend skewed $name
  }
  puts [format "ECO: %s has %.1f ps of hold at FF%s" [string map {\\ ""} $name] $hold_room \
          [expr {$hold_room >= $useful_skew_hold_room ? ", clock buffer added" : ""}]]
}

set changes 0
if {$hold_before < $eco_hold_floor || [llength $skewed]} {
  set before [cell_states]
  global_route -start_incremental
  set index 0
  foreach name $skewed {
    insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell $useful_skew_buffer \
      -buffer_name skew_buffer_$index -net_name skew_clock_$index
    incr index
  }
  if {[hold_slack] < $eco_hold_floor} {
    repair_hold_guarded eco $eco_hold_margin $eco_guarded_hold_margin
  }
  set changes [route_changes eco_hold $before]
  read_routed_parasitics eco_hold
} else {
  write_metric eco drc [read_metric_or detail_route drc 0]
}
write_metric eco hold_changes $changes

puts [format "ECO: at FF after, hold WNS %.1f ps, %d cells changed" [hold_slack] $changes]
report_hold_buffers eco $hold_buffers ff

write_db $build_dir/pnr/eco_hold.odb
