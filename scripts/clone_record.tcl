# ============================================================================
# clone_record.tcl                    Register clone record of the routed block
# ============================================================================

# Usage: make records RECORD_RUN=NNN

source scripts/timing_setup.tcl
source flow/common.tcl
source flow/clone_split.tcl

set record_file $::env(RECORD_FILE)
set record_run  $::env(RECORD_RUN)
set report_dir  [file dirname $database]/reports
set equiv_file  $::env(EQUIV_SUMMARY)

proc read_csv {path} {
  if {![file exists $path]} {
    error "no clone report $path"
  }
  set channel [open $path]
  set header [split [gets $channel] ,]
  set rows {}
  while {[gets $channel line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc rst_table {columns rows} {
  set widths {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set width [string length [lindex $columns $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $columns] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach width $widths cell $row {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  join $lines \n
}

if {!$routed} {
  puts "clone record: FAIL, $stage is not routed"
  exit 1
}

set block [ord::get_db_block]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set registers [plain_name $inst] $inst
  }
}

# ----------------------------------------------------------------------------
# Kept copies, measured in the routed database
# ----------------------------------------------------------------------------

set kept_rows {}
set copy_count 0
foreach row [read_csv $report_dir/clone_registers.csv] {
  set name [dict get $row register]
  if {![dict exists $registers $name]} {
    puts "clone record: FAIL, $name is not in $stage"
    exit 1
  }
  set inst [dict get $registers $name]
  set loads_after {}
  for {set index 0} {1} {incr index} {
    set member [expr {$index == 0 ? $inst : [$block findInst "[$inst getName]_clone$index"]}]
    if {$member eq "NULL"} {
      break
    }
    lappend loads_after [llength [lindex [fanout_tree [[$member findITerm QN] getNet]] 1]]
  }
  set copies [expr {[llength $loads_after] - 1}]
  if {$copies + 1 != [dict get $row copies]} {
    puts "clone record: FAIL, $name has $copies copies in $stage, the clone stage made [expr {[dict get $row copies] - 1}]"
    exit 1
  }
  incr copy_count $copies
  set routed_slack [group_slack $inst]
  lappend kept_rows [list "``$name``" $copies [dict get $row loads_before] [join $loads_after /] \
                       [dict get $row slack_before_ps] [dict get $row slack_split_ps] \
                       [dict get $row slack_repair_ps] [format %.1f $routed_slack] \
                       [format %+.1f [dict get $row split_gain_ps]] \
                       [format %+.1f [expr {$routed_slack - [dict get $row slack_before_ps]}]]]
}

# ----------------------------------------------------------------------------
# Registers tried and not kept, and those passed over
# ----------------------------------------------------------------------------

set tried_rows {}
set passed_rows {}
foreach row [read_csv $report_dir/clone_trial.csv] {
  if {[dict get $row kept] eq "1"} {
    continue
  }
  set name "``[dict get $row register]``"
  if {[dict get $row copies] ne "0"} {
    lappend tried_rows [list $name [dict get $row loads_before] [expr {[dict get $row copies] - 1}] \
                          [dict get $row slack_before_ps] [dict get $row slack_split_ps] \
                          [format %+.1f [dict get $row gain_ps]] [dict get $row reason]]
  } else {
    lappend passed_rows [list $name [dict get $row loads_before] [dict get $row slack_before_ps] \
                           [dict get $row reason]]
  }
}

# ----------------------------------------------------------------------------
# Equivalence of the final netlist
# ----------------------------------------------------------------------------

if {![file exists $equiv_file]} {
  puts "clone record: FAIL, no equivalence summary $equiv_file"
  exit 1
}
set channel [open $equiv_file]
set equiv_lines {}
# Run times and the folders of the build are left out, so that the record
# reads the same from any build
foreach line [split [string trimright [read $channel]] \n] {
  set line [regsub {, [0-9]+ s$} $line ""]
  lappend equiv_lines [regsub -all {(?:\S*/)+(\S+\.v)\M} $line {\1}]
}
close $channel
if {![llength $equiv_lines] || ![regexp {pass} [lindex $equiv_lines end]]} {
  puts "clone record: FAIL, the equivalence summary does not end in a pass"
  exit 1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set out [open $record_file w]
# A level with no sign-off run yet names its database instead
set source [expr {$record_run ne "" ? "of sign-off run $record_run" : [file tail $database]}]
puts $out ".. Generated by scripts/clone_record.tcl from the routed database $source. Do not edit.\n"
if {[llength $kept_rows]} {
  puts $out "The clone stage split [expr {[llength $kept_rows] + [llength $tried_rows]}] registers in its trial and kept\
[llength $kept_rows] of them, with $copy_count copies in all. Slack is the\
worst setup slack at SS in func of any path into or out of the register and\
its copies, in ps, after placement, after the split, after timing repair and\
in the routed database with extracted parasitics. Loads are counted behind\
the buffers, the original's first.\n"
  puts $out [rst_table {Register Copies "Loads before" "Loads after" Before Split Repair Routed "Split gain" "Routed gain"} $kept_rows]
} else {
  puts $out "The clone stage split [llength $tried_rows] registers in its trial and kept none of\
them, so the layout holds no register copy."
}
puts $out "\nThe following registers were split in the trial and not kept, since the\
split alone lost slack. Their nets are left to timing repair.\n"
puts $out [rst_table {Register Loads "Copies tried" Before Split Gain Reason} $tried_rows]
puts $out "\nThe following registers have enough loads but were not tried.\n"
puts $out [rst_table {Register Loads Slack Reason} $passed_rows]
puts $out "\nThe final netlist, copies included, was proved equal to the RTL:\n"
puts $out ".. code-block:: text\n"
foreach line $equiv_lines {
  puts $out "   $line"
}
close $out

puts "clone record: PASS, [llength $kept_rows] registers with $copy_count copies, [llength $tried_rows] tried and not kept, [llength $passed_rows] passed over, in $record_file"
exit 0
