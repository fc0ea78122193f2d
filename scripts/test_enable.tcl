# ============================================================================
# test_enable.tcl                     Clock gate test enables on scan_en
# ============================================================================

# Usage: make test-enable [CHECK_DB=build/pnr/STAGE.odb] [TEST_ENABLE_BAD=1|GATE]

source flow/settings.tcl
source flow/common.tcl

set database  $::env(CHECK_DB)
set stage     [file rootname [file tail $database]]
set bad_gate  [expr {[info exists ::env(TEST_ENABLE_BAD)] ? $::env(TEST_ENABLE_BAD) : ""}]
set tie_cell  TIELOx1_ASAP7_75t_R

if {![file exists $database]} {
  puts "test enable: FAIL, no layout database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set port  [$block findBTerm $scan_enable_port]
if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
  puts "test enable: FAIL, no input port $scan_enable_port in $stage"
  exit 1
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates [list [plain_name $inst] $inst]
  }
}
set gates [lsort -dictionary -index 0 $gates]
if {![llength $gates]} {
  puts "test enable: FAIL, no clock gates (ICG*) in $stage"
  exit 1
}

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# One gate's SE is moved to a new tie-low cell in this session alone, and the
# database is never written, so the check must fail on it
if {$bad_gate ni {"" 0}} {
  set victim ""
  foreach entry $gates {
    lassign $entry name inst
    if {$bad_gate eq "1" || $bad_gate eq $name} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    puts "test enable: FAIL, no clock gate $bad_gate to tie low"
    exit 1
  }
  set test_pin [$victim findITerm SE]
  set old_net  [$test_pin getNet]
  set tie      [odb::dbInst_create $block [[ord::get_db] findMaster $tie_cell] test_enable_bad_tie]
  set low_net  [odb::dbNet_create $block test_enable_bad_low]
  [$tie findITerm L] connect $low_net
  if {$old_net ne "NULL"} {
    $test_pin disconnect
  }
  $test_pin connect $low_net
  puts "test enable: bad input, SE of [plain_name $victim] moved from\
        [expr {$old_net eq "NULL" ? "no net" : [plain_name $old_net]}] to test_enable_bad_low\
        of a $tie_cell, database not written"
}

# ----------------------------------------------------------------------------
# Trace back from each SE
# ----------------------------------------------------------------------------

# Returns the buffers and inverters from the port to the pin, or an error
# with the reason
proc trace_to_port {test_pin} {
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    error "SE unconnected"
  }
  set path      {}
  set inverters 0
  set seen      [dict create]
  while {1} {
    set net_name [plain_name $net]
    if {[dict exists $seen $net]} {
      error "loop through net $net_name"
    }
    dict set seen $net 1
    if {[$net getSigType] in {POWER GROUND}} {
      error "on supply net $net_name"
    }

    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [list pin $iterm]
      }
    }
    if {![llength $drivers]} {
      error "net $net_name undriven"
    }
    if {[llength $drivers] > 1} {
      error "net $net_name has [llength $drivers] drivers"
    }

    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      if {[$driver getName] ne $::scan_enable_port} {
        error "driven from port [$driver getName]"
      }
      if {$inverters % 2} {
        error "inverted, an odd number of inverters ($inverters) from $::scan_enable_port"
      }
      return [lreverse $path]
    }

    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
      error "tied [expr {$level eq "HI" ? "high" : "low"}] by [plain_name $inst] ($master)"
    }
    if {![is_repeater $inst]} {
      error "net $net_name driven by [plain_name $inst] ($master), not a buffer or inverter"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "input of [plain_name $inst] ($master) unconnected"
    }
    if {[is_inverter $inst]} {
      incr inverters
    }
    lappend path $inst
    set net [$input getNet]
  }
}

set counts     [dict create spare 0 spare_reached 0 other 0 other_reached 0]
set tree_cells [dict create]
set deepest    0
set failures   {}
foreach entry $gates {
  lassign $entry name inst
  set kind [expr {[regexp {(^|/)spare_} $name] ? "spare" : "other"}]
  dict incr counts $kind
  if {[catch {trace_to_port [$inst findITerm SE]} result]} {
    lappend failures "$name: $result"
    continue
  }
  dict incr counts ${kind}_reached
  foreach cell $result {
    dict set tree_cells $cell 1
  }
  set deepest [expr {max($deepest, [llength $result])}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set buffers   0
set inverters 0
foreach cell [dict keys $tree_cells] {
  if {[is_inverter $cell]} {
    incr inverters
  } else {
    incr buffers
  }
}

set total   [llength $gates]
set reached [expr {[dict get $counts spare_reached] + [dict get $counts other_reached]}]
puts [format "test enable: %d spare gates, %d reached, %d other gates, %d reached" \
        [dict get $counts spare] [dict get $counts spare_reached] \
        [dict get $counts other] [dict get $counts other_reached]]
puts "test enable: reached through $buffers buffers and $inverters inverters,\
      at most $deepest from $scan_enable_port to an SE"

if {[llength $failures]} {
  puts "test enable: FAIL, $reached of $total clock gates in $stage reach $scan_enable_port,\
        not reached: [join $failures {; }]"
  exit 1
}
puts "test enable: PASS, $reached of $total clock gates in $stage reach $scan_enable_port\
      through buffers and an even number of inverters"
exit 0
