# ============================================================================
# eco_function.tcl                    Functional patch wired onto the spares
# ============================================================================

# Run with ECO_BASE (routed database of the base release), ECO_OPERATIONS
# (connection changes from flow/eco_assign.py) and ECO_OUTPUT, or with
# ECO_NETLIST for the patched netlist alone

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
clear_metrics function

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each line is {connect INSTANCE PIN NET} or {disconnect INSTANCE PIN}. A
# pin is taken off its old net first, and both nets are routed again.
# Names in the database keep the netlist's escaped dividers
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {/ \\/} $name]]
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

set touched [dict create]
set kept    [dict create]
set created 0
set channel [open $::env(ECO_OPERATIONS)]
set operations 0
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set words [lassign $line action inst_name pin]
  set iterm [find_iterm $inst_name $pin]
  set inst  [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set kept [$old getName] 1
    }
    $iterm disconnect
  }
  if {$action eq "connect"} {
    set net [find_net [lindex $words 0]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $words 0]]
      incr created
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  } elseif {$action ne "disconnect"} {
    error "unknown action $action"
  }
  incr operations
}
close $channel

# The tie nets of the spares left keep their protection
foreach net_name [dict keys $kept] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts "Function: $operations connection changes, $created new nets, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Netlist alone, for the proof ahead of routing
# ----------------------------------------------------------------------------

# The scan outputs are taken off, since the new RTL ties them low
if {[info exists ::env(ECO_NETLIST)]} {
  if {[info exists ::env(ECO_DEF)]} {
    write_def $::env(ECO_DEF)
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $physical $::env(ECO_NETLIST)
  puts "Function: patched netlist written to $::env(ECO_NETLIST)"
  exit
}

# ----------------------------------------------------------------------------
# Routing of the touched nets alone
# ----------------------------------------------------------------------------

set_global_route_layers
global_route -start_incremental
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

set_thread_count $route_thread_count
set drc_file $build_dir/pnr/reports/function_drc.rpt
detailed_route -output_drc $drc_file \
  -bottom_routing_layer $route_min_layer -top_routing_layer $route_max_layer \
  -verbose 1
set_thread_count $thread_count
set markers [count_drc_markers $drc_file]
write_metric function drc $markers
write_metric function nets_rerouted $rerouted
puts "Function: $rerouted nets routed again, $markers router violations"
check_antennas

write_db $::env(ECO_OUTPUT)
