# ============================================================================
# eco_route.tcl                       Placing and routing an ECO's changes
# ============================================================================

# Each cell is known by its master, place and nets before a repair, so that
# only the cells it touched are placed and routed again
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# Legalizes and routes what changed since the states before, inside an
# incremental global route that the caller started. Returns the number of
# cells changed or removed.
proc route_changes {session before} {
  set block [ord::get_db_block]
  set added   0
  set resized 0
  set moved   0
  set rewired 0
  set removed 0
  set changed_names {}

  # Cells of the same size in the same place are locked while the new,
  # resized and moved ones are legalized. Those whose nets changed keep
  # their place but are routed again.
  set after [cell_states]
  set locked {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      incr added
      lappend changed_names $name
      continue
    }
    lassign [dict get $before $name] old_master old_place old_nets
    lassign $state master place nets
    if {$old_master ne $master} {
      incr resized
      lappend changed_names $name
      continue
    }
    if {$old_place ne $place} {
      incr moved
      lappend changed_names $name
      continue
    }
    if {$old_nets ne $nets} {
      incr rewired
      lappend changed_names $name
    }
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net that a changed or removed cell touched is routed anew
  set touched [dict create]
  foreach name $changed_names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name] || $name in $changed_names} {
      foreach net_name [lindex $state 2] {
        if {$net_name ne ""} {
          dict set touched $net_name 1
        }
      }
    }
  }
  set rerouted 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "ECO: $added cells added, $resized resized, $moved moved, $rewired rewired, $removed removed,\
        $rerouted nets to route again"

  # The router can stop on a pin it finds no way into beside the changed
  # cells, on a net that was not touched. The wires of every net within a
  # few microns of the changed cells are then removed and routed again.
  set_thread_count $::route_thread_count
  set drc_file $::build_dir/pnr/reports/${session}_drc.rpt
  set route_args [list -output_drc $drc_file -bottom_routing_layer $::route_min_layer \
                    -top_routing_layer $::route_max_layer -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "ECO: detailed route stopped ($message), routing the neighbourhood again"
    set reach [expr {$::eco_neighbourhood * [$block getDbUnitsPerMicron]}]
    set boxes [lmap name $changed_names { [$block findInst $name] getBBox }]
    set widened 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach changed $boxes {
        if {[$box xMin] < [$changed xMax] + $reach && [$changed xMin] - $reach < [$box xMax] &&
            [$box yMin] < [$changed yMax] + $reach && [$changed yMin] - $reach < [$box yMax]} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              incr widened
            }
          }
          break
        }
      }
    }
    puts "ECO: $widened more nets to route again"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  set_thread_count $::thread_count
  write_metric eco drc [count_drc_markers $drc_file]

  expr {[llength $changed_names] + $removed}
}
