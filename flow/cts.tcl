# ============================================================================
# cts.tcl                             Clock trees for clk and clk_axil
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

open_stage clone

set_global_route_layers
set_dont_use $dont_use_cells
set_clock_wire_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The builder would give the SRAMs a branch of their own, clocked well ahead
# of the registers. They are taken off and hung on the register tree after.
# An SRAM behind its own clock gate is taken off at the gate's clock pin,
# and its latency is still measured at the SRAM pin. The gate drives the
# SRAM's 25 fF clock pin, so it is sized up and moved to the pin.
set sram_gate_master [$db findMaster $sram_clock_gate]
set sram_clocks {}
foreach inst [find_macros *] {
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [plain_name $inst] has no clock"
  }
  set driver [net_driver $net]
  if {$driver ne "" && [is_clock_gate [$driver getInst]]} {
    set gate [$driver getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    $gate swapMaster $sram_gate_master
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set iterm [$gate findITerm CLK]
    set net   [$iterm getNet]
  }
  lappend sram_clocks [list $inst $iterm $net]
  $iterm disconnect
}
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]
report_cts -out_file $build_dir/pnr/reports/cts_builder.rpt

# ----------------------------------------------------------------------------
# Small clocks
# ----------------------------------------------------------------------------

# The builder may leave a clock with few registers with no tree, which
# sign-off does not accept. Such a clock gets one buffer at its source.
set mended 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net eq ""} {
      continue
    }
    set net [$block findNet [get_full_name $net]]
    set driver [net_driver $net]
    if {[flop_clock_pins $net] == 0 || ($driver ne "" && [is_repeater [$driver getInst]])} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer \
      -buffer_name clock_mend -net_name clock_mend
    puts "CTS: [get_name $clock] had no tree, one buffer added"
    incr mended
  }
}

set clock_root [[[$block findBTerm clk] getNet] getName]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

set clock_master [$db findMaster [lindex $clock_buffers 0]]

# Mean of early and late arrival of the rising clock edge at a pin
proc arrival_latency {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc pin_latency {pin_name} {
  arrival_latency [get_pins $pin_name]
}

# The SRAM branches are judged on global routes, since estimates on the
# placement put their long wires on the wrong layers
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing

# The registers' mean latency, from one register on each leaf of clk
set leaf_nets {}
foreach net [clock_network_nets $clock_root 0] {
  set driver [net_driver $net]
  if {[flop_clock_pins $net] > 0 && $driver ne "" && [is_repeater [$driver getInst]]} {
    lappend leaf_nets $net
  }
}
set latencies {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[is_flop [$iterm getInst]] && [is_clock_pin $iterm]} {
      lappend latencies [pin_latency "[plain_name [$iterm getInst]]/CLK"]
      break
    }
  }
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "CTS: registers of clk at %.1f ps on average over %d leaves" $target [llength $leaf_nets]]

# Each SRAM is fed by two buffers: one beside a driver in the tree, and one
# at the SRAM's clock pin. The tree net is the one, from the parent of the
# nearest leaf up towards the root, that brings the SRAM closest to the
# registers' latency. Only leaves of clk itself count, not those behind
# clock gates.
proc hang_sram {iterm net tag} {
  global block clock_master
  lassign [$iterm getAvgXY] found pin_x pin_y
  set driver [[net_driver $net] getInst]
  lassign [$driver getLocation] x y
  set near [odb::dbInst_create $block $clock_master "sram_clock_${tag}_tree"]
  set far  [odb::dbInst_create $block $clock_master "sram_clock_${tag}_pin"]
  set link [odb::dbNet_create $block "sram_clock_${tag}_link"]
  set leg  [odb::dbNet_create $block "sram_clock_${tag}_leg"]
  [$near findITerm A] connect $net
  [$near findITerm Y] connect $link
  [$far findITerm A] connect $link
  [$far findITerm Y] connect $leg
  $iterm connect $leg
  $near setLocation $x $y
  $far setLocation $pin_x $pin_y
  foreach cell [list $near $far] {
    $cell setPlacementStatus PLACED
  }
  list $near $far $link $leg
}

proc unhang_sram {iterm cells} {
  lassign $cells near far link leg
  $iterm disconnect
  odb::dbInst_destroy $near
  odb::dbInst_destroy $far
  odb::dbNet_destroy $link
  odb::dbNet_destroy $leg
}

# ----------------------------------------------------------------------------
# SRAMs balanced against their launching registers
# ----------------------------------------------------------------------------

# A macro named in sram_launch_balanced is hung from a tree net near its
# clock pin, directly or through one buffer, whichever brings it closest to
# the mean latency of the registers that launch its inputs. Its branch then
# carries about as much wire as theirs, so the balance found at SS holds at
# FF, where the macro's 50 ps hold is checked.
proc launch_registers {inst} {
  global block
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_clock_pin $iterm]} {
      lappend pins [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
    }
  }
  set clock_pins {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      lappend clock_pins $start
    }
  }
  return $clock_pins
}

proc hang_sram_direct {iterm net tag buffered} {
  global block clock_master
  if {!$buffered} {
    $iterm connect $net
    return [list]
  }
  lassign [[[net_driver $net] getInst] getLocation] x y
  set near [odb::dbInst_create $block $clock_master "sram_clock_${tag}_tree"]
  set leg  [odb::dbNet_create $block "sram_clock_${tag}_leg"]
  [$near findITerm A] connect $net
  [$near findITerm Y] connect $leg
  $iterm connect $leg
  $near setLocation $x $y
  $near setPlacementStatus PLACED
  list $near $leg
}

proc unhang_sram_direct {iterm cells} {
  $iterm disconnect
  if {[llength $cells]} {
    lassign $cells near leg
    odb::dbInst_destroy $near
    odb::dbNet_destroy $leg
  }
}

proc is_launch_balanced {inst} {
  foreach pattern $::sram_launch_balanced {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

set tree_nets {}
foreach net [clock_network_nets $clock_root 0] {
  set driver [net_driver $net]
  if {$driver ne "" && [is_repeater [$driver getInst]]} {
    lappend tree_nets $net
  }
}
set dbu [$block getDbUnitsPerMicron]

foreach entry $sram_clocks {
  lassign $entry inst iterm root_net
  if {![is_launch_balanced $inst]} {
    continue
  }
  set tag [string map {/ _} [plain_name $inst]]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set clock_pins [launch_registers $inst]
  set latencies [lmap pin $clock_pins { arrival_latency $pin }]
  set launch_target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

  set chosen ""
  set error_best 1e30
  foreach net $tree_nets {
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $sram_hang_reach} {
      continue
    }
    foreach buffered {0 1} {
      global_route -start_incremental
      set cells [hang_sram_direct $iterm $net $tag $buffered]
      global_route -end_incremental
      estimate_parasitics -global_routing
      set latency [pin_latency "[plain_name $inst]/clk"]
      global_route -start_incremental
      unhang_sram_direct $iterm $cells
      global_route -end_incremental
      if {abs($latency - $launch_target) < $error_best} {
        set error_best [expr {abs($latency - $launch_target)}]
        set chosen [list $net $buffered $distance $latency]
      }
    }
  }
  if {$chosen eq ""} {
    error "CTS: no tree net within $sram_hang_reach um of [plain_name $inst]"
  }
  lassign $chosen net buffered distance latency
  global_route -start_incremental
  hang_sram_direct $iterm $net $tag $buffered
  global_route -end_incremental
  puts [format "CTS: %s fed from %s %s, %.1f um from its clock pin, at %.1f ps against %.1f ps over %d launching registers" \
          [plain_name $inst] [plain_name $net] [expr {$buffered ? "through one buffer" : "directly"}] \
          $distance $latency $launch_target [llength $clock_pins]]
}

# ----------------------------------------------------------------------------
# Other SRAMs balanced against the register mean
# ----------------------------------------------------------------------------

foreach entry $sram_clocks {
  lassign $entry inst iterm root_net
  if {[is_launch_balanced $inst]} {
    continue
  }
  set tag [string map {/ _} [plain_name $inst]]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best ""
  set reach 1e30
  foreach net $leaf_nets {
    lassign [[[net_driver $net] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $reach} {
      set reach $distance
      set best [[net_driver $net] getInst]
    }
  }

  set candidates {}
  set net [[$best findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    lappend candidates $net
    set net [[[$driver getInst] findITerm A] getNet]
  }

  set chosen ""
  set error_best 1e30
  foreach net $candidates {
    global_route -start_incremental
    set cells [hang_sram $iterm $net $tag]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set latency [pin_latency "[plain_name $inst]/clk"]
    global_route -start_incremental
    unhang_sram $iterm $cells
    global_route -end_incremental
    if {abs($latency - $target) < $error_best} {
      set error_best [expr {abs($latency - $target)}]
      set chosen $net
      set chosen_latency $latency
    }
  }
  global_route -start_incremental
  hang_sram $iterm $chosen $tag
  global_route -end_incremental
  puts [format "CTS: %s fed from %s, %d levels above its leaf, at %.1f ps" [plain_name $inst] \
          [plain_name $chosen] [expr {[lsearch $candidates $chosen] + 1}] $chosen_latency]
}

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

report_fanout_tree $scan_enable_port

# ----------------------------------------------------------------------------
# Reports and result
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
estimate_parasitics -placement

report_clock_tree cts
report_stage_timing cts
check_vt_share cts

write_db $build_dir/pnr/cts.odb
