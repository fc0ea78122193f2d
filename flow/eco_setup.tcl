# ============================================================================
# eco_setup.tcl                       Setup paths at SS before the hold ECO
# ============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/one_corner.tcl

open_corner detail_route ss eco_setup
clear_metrics eco
note_hold_buffers eco

# The nets that the hold ECO at FF keeps its buffers off
puts [format "ECO: at SS before hold repair, setup WNS %.1f ps, hold WNS %.1f ps" [setup_slack] [hold_slack]]
write_guarded_nets eco

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------

# A register that misses the skew goal at SS, and whose own paths have room
# to spare, is listed for a clock buffer of its own in the hold session,
# which first checks its hold at FF
set skew_registers {}
if {$useful_skew_goal ne ""} {
  set block [ord::get_db_block]
  foreach path [find_timing_paths -path_delay max -slack_max $useful_skew_goal -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin  [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [[$block findITerm [get_full_name $pin]] getInst]
    if {![is_flop $inst]} {
      continue
    }
    set name [$inst getName]
    set onward [find_timing_paths -path_delay max -from [get_pins "[get_full_name [get_cells -of_objects $pin]]/CLK"]]
    set room [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1e6}]
    set slack [get_property $path slack]
    if {$room >= $useful_skew_room} {
      lappend skew_registers $name
    }
    puts [format "ECO: %s at %.1f ps, %.1f ps on its own paths%s" [plain_name $inst] $slack $room \
            [expr {$room >= $useful_skew_room ? ", listed for skew" : ""}]]
  }
}
set channel [open $build_dir/pnr/eco_skew.txt w]
puts $channel [join $skew_registers \n]
close $channel
