# ============================================================================
# eco_connect.tcl                     Connection changes of a patch
# ============================================================================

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

# Each line of the file is {connect INSTANCE PIN NET} or {disconnect
# INSTANCE PIN}. A pin is taken off its old net first, and both nets are
# routed again. Returns the names of the nets touched.
proc apply_operations {file} {
  set block   [ord::get_db_block]
  set touched [dict create]
  set kept    [dict create]
  set created 0
  set operations 0
  set channel [open $file]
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
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set kept [$net getName] 1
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
  return $touched
}
