# ============================================================================
# eco_timing.tcl                      Slack of the paths through the patch
# ============================================================================

# Run with CHECK_DB, ECO_CORNER (ss or ff), ECO_MODE (func or shift),
# ECO_NAMES (the spare cells that carry the patch, one a line) and
# ECO_REPORT. Setup is judged at SS and hold at FF, one corner a session,
# on wires extracted from the routed database.

source flow/settings.tcl
source flow/common.tcl

set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
if {$corner eq "ff"} {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
set spef [file rootname $::env(ECO_REPORT)].spef
write_spef $spef
read_spef $spef
file delete $spef

# ----------------------------------------------------------------------------
# Paths through the patch cells' outputs
# ----------------------------------------------------------------------------

set channel [open $::env(ECO_NAMES)]
set pins {}
while {[gets $channel name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set found [get_pins -quiet $name/Y]
  if {[llength $found] == 0} {
    set found [get_pins -quiet $name/QN]
  }
  if {[llength $found] == 0} {
    set found [get_pins -quiet $name/GCLK]
  }
  if {[llength $found] == 0} {
    error "patch cell $name has no output pin in the database"
  }
  lappend pins {*}$found
}
close $channel

set kind [expr {$corner eq "ff" ? "min" : "max"}]
set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "no timed path through the patch"
}
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < [get_property $worst slack]} {
    set worst $path
  }
}
set slack_ps [get_property $worst slack]
set start [get_full_name [get_property $worst startpoint]]
set end   [get_full_name [get_property $worst endpoint]]

set report $::env(ECO_REPORT)
report_checks -through $pins -path_delay $kind -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 > $report
set channel [open [file rootname $report].txt w]
puts $channel [format "%s %s %s %.1f %s %s" $mode $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
                 $slack_ps [string map {\\ ""} $start] [string map {\\ ""} $end]]
close $channel
puts [format "eco timing: %s at %s, worst %s slack through the patch %.1f ps, from %s to %s" \
        $mode [string toupper $corner] [expr {$kind eq "max" ? "setup" : "hold"}] $slack_ps $start $end]
