# ============================================================================
# patch_slack.tcl                     Setup slack of every base net
# ============================================================================

# Run with PATCH_BASE (routed database of the base release), PATCH_FLOOR
# (slack in ps) and PATCH_SLACK (file written). Lists every timed net of
# the base with its setup slack and latest arrival at SS, so that the patch
# reads the nets that can take its load and is mapped for their arrivals.

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $::env(PATCH_BASE)
set ::clock_tree_built 1
set ::sdc_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_clock_wire_rc
extract_parasitics -ext_model_file $rcx_rules -for_timing
set_propagated_clock [all_clocks]

set floor   [expr {double($::env(PATCH_FLOOR))}]
set block   [ord::get_db_block]
set listed  0
set channel [open $::env(PATCH_SLACK) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$net getName]
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {[llength $pins] == 0} {
    continue
  }
  set slack [get_property [lindex $pins 0] slack_max]
  if {$slack eq "INF"} {
    continue
  }
  set arrival [get_property [lindex $pins 0] arrival_max]
  puts $channel [format "%s %.1f %.1f" [string map {\\ ""} $name] $slack $arrival]
  if {$slack < $floor} {
    incr listed
  }
}
close $channel
puts "Patch slack: $listed nets of the base under [format %.0f $floor] ps of setup slack at SS"
