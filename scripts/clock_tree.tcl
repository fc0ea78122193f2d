# ============================================================================
# clock_tree.tcl                      Insertion delay and skew at SS
# ============================================================================

# Usage: make clock-tree [CHECK_DB=build/pnr/STAGE.odb] [CHECK_SPEF=FILE.spef]

source scripts/timing_setup.tcl

set limits     [dict create clk 350.0 clk_axil 420.0]
set skew_limit 80.0

# Without a tree the clocks are ideal, and there is nothing to measure
if {!$tree_built} {
  puts "clock tree: NOT MEASURED, no clock tree in $stage (one clock net drives\
        $widest_clock_net register clock pins), so the clocks are ideal there"
  exit 2
}

# ----------------------------------------------------------------------------
# Sinks by clock
# ----------------------------------------------------------------------------

# What is measured, for each clock and for the union of clk and clk_axil:
#   sinks      every register clock pin that the clock reaches, flip-flops and
#              the clk pins of the six SRAM macros alike (all_registers
#              -clock_pins). Clock gates are tree cells, not sinks. Delay
#              inside a macro behind its pin is not counted.
#   arrival    the rising arrival at a sink in the late (max) analysis at SS,
#              with propagated clocks and the SDC's late derate, less the
#              arrival at the clk port. clk_axil rises with clk, so its
#              arrivals count from the same clk port edge through its gate.
#   insertion  the largest arrival over the clock's sinks
#   skew       largest minus smallest arrival over the sinks
# The early arrivals are printed as well, for the spread with OCV (latest
# late against earliest early), which is not judged.

set port_late    [get_property [get_ports clk] arrival_max_rise]
set port_early   [get_property [get_ports clk] arrival_min_rise]
set arrivals     [dict create clk {} clk_axil {}]
set stray        {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1 || ![dict exists $arrivals [lindex $clocks 0]]} {
    lappend stray "[get_full_name $pin] ([join $clocks {, }])"
    continue
  }
  set late  [expr {[get_property $pin arrival_max_rise] - $port_late}]
  set early [expr {[get_property $pin arrival_min_rise] - $port_early}]
  dict lappend arrivals [lindex $clocks 0] [list $late [get_full_name $pin] $early]
}

if {[llength $stray]} {
  puts "clock tree: FAIL, [llength $stray] sinks not on exactly one of clk and\
        clk_axil, first [lindex $stray 0]"
  exit 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  set earliest [lindex $sorted 0]
  set latest   [lindex $sorted end]
  list [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]
}

dict set arrivals both [concat [dict get $arrivals clk] [dict get $arrivals clk_axil]]

set failed 0
set summary {}
foreach group {clk clk_axil both} {
  set entries [dict get $arrivals $group]
  if {![llength $entries]} {
    puts "clock tree: FAIL, no sinks on $group"
    exit 1
  }
  lassign [spread $entries] earliest first_pin latest last_pin
  set skew [expr {$latest - $earliest}]
  set ocv_spread [expr {$latest - [lindex [lsort -real -index 2 $entries] 0 2]}]
  if {$skew > $skew_limit} {
    set failed 1
  }
  if {$group eq "both"} {
    puts [format "clock tree: %-8s %5d sinks  skew %6.1f ps (limit %.0f)  with OCV %6.1f ps" \
            $group [llength $entries] $skew $skew_limit $ocv_spread]
    lappend summary [format "skew both %.1f ps" $skew]
    continue
  }
  set limit [dict get $limits $group]
  if {$latest > $limit} {
    set failed 1
  }
  puts [format "clock tree: %-8s %5d sinks  insertion %6.1f ps (limit %.0f)  skew %6.1f ps (limit %.0f)  with OCV %6.1f ps" \
          $group [llength $entries] $latest $limit $skew $skew_limit $ocv_spread]
  puts [format "clock tree: %-8s earliest %6.1f ps at %s" "" $earliest $first_pin]
  puts [format "clock tree: %-8s latest   %6.1f ps at %s" "" $latest $last_pin]
  lappend summary [format "%s %.1f ps, skew %.1f ps" $group $latest $skew]
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "clock tree: $verdict, [join $summary {, }] in $stage, $parasitics_note"
exit $failed
