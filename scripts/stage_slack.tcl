# ============================================================================
# stage_slack.tcl                     Worst setup slack of each pipeline stage
# ============================================================================

# Usage: make stage-slack [CHECK_DB=build/pnr/STAGE.odb] [CHECK_SPEF=FILE.spef]

source scripts/timing_setup.tcl

set rst_file $::env(CHECK_RST)

# ----------------------------------------------------------------------------
# Worst endpoint of each stage
# ----------------------------------------------------------------------------

# Only the functional data pin D counts. The scan pins SI and SE carry the
# shift paths, which belong to no stage.
set worst   [dict create]
set untimed {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {(?:^|/)p([0-9]{2})_[^/]*/D$} $name -> number]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} {
    lappend untimed $name
    continue
  }
  if {![dict exists $worst $number] || $slack < [lindex [dict get $worst $number] 0]} {
    dict set worst $number [list $slack $name]
  }
}

if {![dict size $worst]} {
  puts "stage slack: FAIL, no pNN_ register endpoints in $stage"
  exit 1
}
foreach name $untimed {
  puts "stage slack: no path to $name, left out"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set rows {}
set negative {}
foreach number [lsort [dict keys $worst]] {
  lassign [dict get $worst $number] slack endpoint
  lappend rows [list "``p$number``" [format "%.1f" $slack] "``$endpoint``"]
  puts [format "stage slack: p%s %8.1f ps  %s" $number $slack $endpoint]
  if {$slack < 0} {
    lappend negative p$number
  }
}

set header [list Stage "Slack (ps)" Endpoint]
set widths {}
foreach column {0 1 2} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]

proc table_line {widths cells} {
  set padded {}
  foreach width $widths cell $cells {
    lappend padded [format "%-*s" $width $cell]
  }
  string trimright [join $padded "  "]
}

file mkdir [file dirname $rst_file]
set out [open $rst_file w]
puts $out ".. Worst setup slack by stage in $stage, func mode at SS, $clock_note, $parasitics_note\n"
puts $out $rule
puts $out [table_line $widths $header]
puts $out $rule
foreach row $rows {
  puts $out [table_line $widths $row]
}
puts $out $rule
close $out

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set least [lindex [lsort -real -index 1 [lmap {number entry} $worst { list $number [lindex $entry 0] }]] 0]
set figure [format "worst %.1f ps at p%s over %d stages in %s, %s, %s" \
              [lindex $least 1] [lindex $least 0] [dict size $worst] $stage $clock_note $parasitics_note]

if {[llength $negative]} {
  puts "stage slack: FAIL, negative in [join $negative {, }], $figure"
  exit 1
}
if {!$routed} {
  puts "stage slack: NOT JUDGED, $stage is not routed, $figure"
  exit 2
}
puts "stage slack: PASS, $figure"
exit 0
