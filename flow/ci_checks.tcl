# ============================================================================
# ci_checks.tcl                       Constraint and layout checks for CI
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set mode   $::env(CHECK_MODE)
set stage  scan_stitch
set failed 0

proc verdict {passed what {detail ""}} {
  puts [format "CI %s: %-4s %s%s" $::mode [expr {$passed ? "pass" : "FAIL"}] $what \
          [expr {$detail eq "" ? "" : ": $detail"}]]
  if {!$passed} {
    incr ::failed
  }
}

read_libraries
read_db $build_dir/pnr/$stage.odb
set block [ord::get_db_block]
if {$mode eq "func"} {
  write_def $build_dir/pnr/$stage.def
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The object queries are wrapped while the constraints are read, so that
# each one that finds nothing is counted
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::sdc_mode $mode
read_sdc $sdc_file
foreach query $queries {
  rename ::$query {}
  rename ::ci_$query ::$query
}
source $platform_dir/setRC.tcl
verdict [expr {![llength $unmatched]}] "every constraint matches an object" [join $unmatched "; "]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# check_setup lists every endpoint without a required time. One counts as
# covered where an exception cuts all its paths or a set_max_delay bounds
# them, and the port that carries the forwarded clock has no data at all.
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}

with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
set listed 0
foreach line [split $listing \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  if {$name in $forwarded} {
    continue
  }
  set port [get_ports -quiet $name]
  set object [expr {$port ne "" ? $port : [get_pins $name]}]
  with_output_to_variable paths { report_checks -unconstrained -path_delay max -to $object }
  if {![string match "*No paths found*" $paths] && ![string match "*slack (*" $paths]} {
    lappend open_ends $name
  }
}
verdict [expr {![llength $open_ends]}] "no unconstrained endpoint" \
  [string trim "$listed listed by check_setup, [llength $open_ends] open [join [lrange $open_ends 0 9] {, }]"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
    lappend macro_faults "$name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "$name leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
verdict [expr {![llength $macro_faults]}] "[llength $boxes] macros placed legally" \
  [join $macro_faults "; "]

# The cells are not in rows yet after global placement. A copy is
# legalized here, and never written, to show that the macros and rows leave
# room for every cell and that every cell then sits on the supply rails.
set placement_error [catch {
  detailed_placement
  check_placement -verbose
} message]
verdict [expr {!$placement_error}] "legalized copy passes check_placement" \
  [expr {$placement_error ? $message : ""}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $loose]}] "every supply pin on VDD or VSS" \
  [join [lrange $loose 0 9] {, }]

foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  verdict [expr {!$grid_error}] "check_power_grid on $net" [expr {$grid_error ? $message : ""}]
}

# ----------------------------------------------------------------------------
# Netlists of the stage
# ----------------------------------------------------------------------------

# The functional copy of the netlist has no scan outputs, which the RTL
# ties low, so that the equivalence check compares the functional ports
if {$mode eq "func"} {
  write_verilog -remove_cells [list $tap_cell] $build_dir/pnr/$stage.v
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells [list $tap_cell] $build_dir/pnr/${stage}_functional.v
}

if {$failed} {
  error "$failed checks failed in $mode"
}
puts "CI $mode: all checks passed"
