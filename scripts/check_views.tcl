# ============================================================================
# check_views.tcl                     Hand-off views read back by their users
# ============================================================================

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set part     $::env(VIEW_PART)

proc fail {message} {
  puts "views check: FAIL, $message"
  exit 1
}

# Runs a script with the timer's messages caught. Any warning or error in
# them fails the check, since a parent reading the same view would see it.
proc without_messages {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$code} {
    fail "$what: $result"
  }
  if {$messages ne ""} {
    set lines [split $messages \n]
    puts [join [lrange $lines 0 9] \n]
    fail "$what: [llength $lines] messages, the first: [lindex $lines 0]"
  }
}

# Bit names of a Liberty cell's signal pins, with their directions
proc model_pins {cell} {
  set pins [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      dict set pins [$bit name] [get_property $bit direction]
    }
  }
  $ports finish
  return $pins
}

proc model_cell {corner} {
  set cells [get_lib_cells -quiet ${::design}_$corner/$::design]
  if {![llength $cells]} {
    fail "no cell $::design in the $corner Liberty"
  }
  lindex $cells 0
}

proc compare_pins {what expected found} {
  set missing [lmap pin [dict keys $expected] { if {[dict exists $found $pin]} continue; set pin }]
  set extra   [lmap pin [dict keys $found] { if {[dict exists $expected $pin]} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
  set turned {}
  dict for {pin direction} $expected {
    if {[dict get $found $pin] ne $direction} {
      lappend turned $pin
    }
  }
  if {[llength $turned]} {
    fail "$what: [llength $turned] pins of another direction ([lrange $turned 0 4])"
  }
}

if {$part ni {lef lib netlist}} {
  fail "unknown part $part"
}

# ----------------------------------------------------------------------------
# Abstract, in OpenROAD with the technology LEF
# ----------------------------------------------------------------------------

if {$part eq "lef"} {
  read_lef $tech_lef
  read_lef $view_dir/$design.lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "no macro $design in the abstract"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "macro class [$master getType], not BLOCK"
  }

  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  # The outline must be the die of the routed layout
  set channel [open $::env(VIEW_DEF)]
  set header [read $channel 4096]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_units]
      || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
    fail "no units or die area in $::env(VIEW_DEF)"
  }
  set die_width  [expr {double($x1 - $x0) / $def_units}]
  set die_height [expr {double($y1 - $y0) / $def_units}]
  if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
    fail [format "macro %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  }

  set signal_pins [dict create]
  set supply_pins {}
  set bare_pins {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {!$shapes} {
      lappend bare_pins [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins [$mterm getName]
    } else {
      dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  if {[llength $bare_pins]} {
    fail "[llength $bare_pins] pins without shapes ([lrange $bare_pins 0 4])"
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fail "supply pins [lsort $supply_pins], not VDD and VSS"
  }

  # Cover over the outline
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] == 0 && [$box yMin] == 0
        && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer $abstract_cover_layers { if {$layer in $covered} continue; set layer }]
  if {[llength $open_layers]} {
    fail "no obstruction over the outline on [join $open_layers {, }]"
  }

  # A signal pin under the cover is reached from outside the block, so each
  # of its shapes must touch the outline
  set inner_pins {}
  set pin_layers [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr pin_layers [[$box getTechLayer] getName]
        if {[$box xMin] > 0 && [$box yMin] > 0
            && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
          lappend inner_pins [$mterm getName]
        }
      }
    }
  }
  if {[llength $inner_pins]} {
    fail "[llength $inner_pins] signal pins inside the outline ([lrange $inner_pins 0 4])"
  }

  # The abstract and the timing model must offer the same pins
  read_liberty $view_dir/${design}_ss.lib
  compare_pins "abstract against the SS model" [model_pins [model_cell ss]] $signal_pins

  puts [format "views check: abstract %s, CLASS BLOCK, %.3f x %.3f um as the die, %d signal and %d supply pins" \
          $design $width $height [dict size $signal_pins] [llength $supply_pins]]
  puts [format "views check: abstract covers %s over the outline, signal pin shapes on the edge by layer: %s" \
          [join $abstract_cover_layers {, }] [join [lmap {layer count} $pin_layers { string cat "$layer $count" }] {, }]]
}

# ----------------------------------------------------------------------------
# Timing models, in OpenSTA
# ----------------------------------------------------------------------------

if {$part eq "lib"} {
  foreach corner {ss ff} {
    without_messages "$corner Liberty" {
      read_liberty $view_dir/${design}_$corner.lib
    }
    set cell [model_cell $corner]
    set pins($corner) [model_pins $cell]

    set roles [dict create]
    set found {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      dict incr roles $role
      set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
      lappend found [list $from [[$arc_set to] name] $role]
    }
    set keys($corner) [lsort $found]
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        fail "$corner Liberty has no $role arcs"
      }
    }
    set counts [lmap {role count} $roles {
      string cat "$count " [string map {"reg clk to q" "clock to output"} [string tolower $role]]
    }]
    puts [format "views check: %s Liberty %s, %d pins, %d arcs (%s)" [string toupper $corner] \
            [get_full_name $cell] [dict size $pins($corner)] [llength $keys($corner)] [join $counts ", "]]
  }

  # Both corners are written from one netlist and one set of constraints,
  # so they hold the same pins and the same arcs
  compare_pins "FF model against the SS model" $pins(ss) $pins(ff)
  if {$keys(ss) ne $keys(ff)} {
    set only_ss [lmap key $keys(ss) { if {$key in $keys(ff)} continue; set key }]
    set only_ff [lmap key $keys(ff) { if {$key in $keys(ss)} continue; set key }]
    fail "arcs differ between corners, SS alone [lrange $only_ss 0 2], FF alone [lrange $only_ff 0 2]"
  }
  puts "views check: SS and FF models hold the same pins and arcs"
}

# ----------------------------------------------------------------------------
# Gate netlist and one mode's constraints, in OpenSTA
# ----------------------------------------------------------------------------

if {$part eq "netlist"} {
  set mode $::env(VIEW_MODE)
  foreach lib $lib_files {
    read_liberty $lib
  }
  without_messages "netlist" {
    read_verilog $view_dir/$design.v
    link_design $design
  }
  set instances [get_cells *]
  if {![llength $instances]} {
    fail "netlist $design holds no instances"
  }
  set unlinked [lmap instance $instances {
    if {[$instance liberty_cell] ne "NULL"} continue
    get_full_name $instance
  }]
  if {[llength $unlinked]} {
    fail "[llength $unlinked] instances without a library cell ([lrange $unlinked 0 4])"
  }
  set macros [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
  puts [format "views check: netlist %s linked, %d instances, %d of them SRAMs, none unlinked" \
          $design [llength $instances] $macros]

  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  read_liberty $view_dir/${design}_ss.lib
  compare_pins "netlist against the SS model" [model_pins [model_cell ss]] $ports

  without_messages "$mode constraints" {
    read_sdc $view_dir/${design}_$mode.sdc
  }
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {![llength $clocks]} {
    fail "$mode constraints define no clock"
  }
  puts "views check: $mode constraints read on the netlist, clocks [join $clocks {, }], no messages"
}
