# ============================================================================
# edge_pins.tcl                       Pins in release 1.0's order, any outline
# ============================================================================

# ----------------------------------------------------------------------------
# Release 1.0 pins
# ----------------------------------------------------------------------------

# The release table is read as data: its place_pin lines are collected in a
# child interpreter, and nothing is placed from it.
set release_pins {}
proc collect_pin {args} {
  lappend ::release_pins [dict create {*}$args]
}
set reader [interp create -safe]
interp alias $reader place_pin {} collect_pin
set channel [open $release_pin_table]
$reader eval [read $channel]
close $channel
interp delete $reader

lassign $release_die release_width release_height

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# Each pin keeps its edge, layer and shape, and its place along the edge is
# scaled to the new edge, or from the span of the edge's release pins onto
# a window of the settings, and snapped to the pin tracks. Pins that the
# scaling brings closer than two tracks are moved apart in their release
# order.
set pin_track_offset 0.012
set pin_spacing      [expr {2 * $macro_pin_pitch}]

foreach edge {west east south} {
  set pins {}
  foreach pin $release_pins {
    lassign [dict get $pin -location] x y
    switch $edge {
      west  { set on_edge [expr {$x < 1.0}];                  set along $y }
      east  { set on_edge [expr {$x > $release_width - 1.0}]; set along $y }
      south { set on_edge [expr {$y < 1.0}];                  set along $x }
    }
    if {$on_edge} {
      lappend pins [list $along $pin]
    }
  }

  set pins [lsort -real -index 0 $pins]
  if {[dict exists $pin_windows $edge]} {
    lassign [dict get $pin_windows $edge] window_start window_end
    set first [lindex $pins 0 0]
    set last  [lindex $pins end 0]
    set scale [expr {($window_end - $window_start) / ($last - $first)}]
    set shift [expr {$window_start - $first * $scale}]
  } else {
    set scale [expr {$edge eq "south" ? $die_x1 / $release_width : $die_y1 / $release_height}]
    set shift 0.0
  }

  set previous -1.0e9
  foreach entry $pins {
    lassign $entry along pin
    set tracks [expr {round(($along * $scale + $shift - $pin_track_offset) / $macro_pin_pitch)}]
    set place  [expr {$pin_track_offset + $tracks * $macro_pin_pitch}]
    if {$place < $previous + $pin_spacing - 1.0e-6} {
      set place [expr {$previous + $pin_spacing}]
    }
    set previous $place

    lassign [dict get $pin -location] x y
    switch $edge {
      west  { set location [list $x $place] }
      east  { set location [list [expr {$die_x1 - ($release_width - $x)}] $place] }
      south { set location [list $place $y] }
    }
    place_pin -pin_name [dict get $pin -pin_name] -layer [dict get $pin -layer] \
      -location $location -pin_size [dict get $pin -pin_size]
  }
  puts [format "Pins: %d on the %s edge" [llength $pins] $edge]
}
