# ============================================================================
# vt_share.tcl                        Threshold mix of the standard cells
# ============================================================================

# Usage: make vt-share [CHECK_DB=build/pnr/STAGE.odb]

set database   $::env(CHECK_DB)
set slvt_limit 35.0

read_db $database

# ----------------------------------------------------------------------------
# Count by threshold
# ----------------------------------------------------------------------------

# Fill, taps, decaps and end caps carry no logic and are left out, as are the
# SRAM macros. Every other cell must name its threshold.
set excluded_types    {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set excluded_patterns {FILLER* TAPCELL* DECAP*}

set counts    [dict create L 0 R 0 SL 0]
set by_unit   [dict create]
set left_out  [dict create fill 0 tap 0 decap 0 other 0]
set unknown   {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set excluded [expr {[$master getType] in $excluded_types}]
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    switch -glob -- $name {
      FILLER* { dict incr left_out fill }
      TAPCELL* { dict incr left_out tap }
      DECAP* { dict incr left_out decap }
      default { dict incr left_out other }
    }
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts $flavor
    # Repair, tree, port and spare cells carry no unit in their names
    set unit other
    regexp {^(u_[a-z_]+)\\?/} [$inst getName] -> unit
    dict update by_unit $unit unit_counts {
      dict incr unit_counts $flavor
    }
  } else {
    lappend unknown $name
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set stage [file rootname [file tail $database]]

puts [format "vt share: left out %d fill, %d tap, %d decap, %d other physical cells and the macros" \
        [dict get $left_out fill] [dict get $left_out tap] [dict get $left_out decap] \
        [dict get $left_out other]]

if {[llength $unknown]} {
  puts "vt share: FAIL, [llength $unknown] cells of no known threshold in $stage,\
        first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "vt share: FAIL, no standard cells in $stage"
  exit 1
}

# Share by unit
foreach unit [lsort [dict keys $by_unit]] {
  set unit_counts [dict merge {L 0 R 0 SL 0} [dict get $by_unit $unit]]
  set unit_total  [expr {[dict get $unit_counts L] + [dict get $unit_counts R] + [dict get $unit_counts SL]}]
  puts [format "vt share: %-16s %6d cells, SLVT %5.1f%%, LVT %5.1f%%, RVT %5.1f%%" $unit $unit_total \
          [expr {100.0 * [dict get $unit_counts SL] / $unit_total}] \
          [expr {100.0 * [dict get $unit_counts L] / $unit_total}] \
          [expr {100.0 * [dict get $unit_counts R] / $unit_total}]]
}

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$slvt <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "vt share: %s, SLVT %.1f%% of %d cells in %s (limit %.0f%%), LVT %.1f%%, RVT %.1f%%" \
        $verdict $slvt $total $stage $slvt_limit \
        [expr {100.0 * [dict get $counts L] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
