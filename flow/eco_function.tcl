# ============================================================================
# eco_function.tcl                    Functional patch wired onto the spares
# ============================================================================

# Run with ECO_BASE (routed database of the base release), ECO_OPERATIONS
# (connection changes from flow/eco_assign.py) and ECO_OUTPUT, or with
# ECO_NETLIST for the patched netlist alone

source flow/settings.tcl
source flow/common.tcl

# ECO_CORNER=ff times hold at FF in a session of its own
set eco_corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "ss"}]
if {$eco_corner eq "ff"} {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1

# The estimate ahead of routing times func as sign-off does, on the base's
# extracted wires wherever the patch leaves a net as it was
if {[info exists ::env(ECO_ESTIMATE)]} {
  set ::sdc_mode func
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $rcx_rules
  set base_spef $::env(ECO_ESTIMATE).spef
  write_spef $base_spef
} else {
  read_constraints
}
set_clock_wire_rc
clear_metrics function

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

source flow/eco_connect.tcl
set touched [apply_operations $::env(ECO_OPERATIONS)]

# ----------------------------------------------------------------------------
# Timing ahead of routing
# ----------------------------------------------------------------------------

# Every net is timed on wires estimated from the placement, the base's as
# well, so that the patch is judged against the base under the same wires.
# The patch cells are listed in ECO_NAMES, one a line.
if {[info exists ::env(ECO_ESTIMATE)]} {
  set_propagated_clock [all_clocks]

  # A touched net of the base keeps its old wire in the database, which
  # the placement estimate passes over, so that the net would be timed on
  # its pin loads alone. Its wire goes, as the router takes it anyway.
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Where the layout tool can, the estimate takes the extraction rules'
  # layer RC in place of the platform's single wire RC, which put 30% more
  # capacitance than extraction on release 3.1's patch nets at genipap_aqm
  # and 3% more at the derivative
  if {[info procs tool_estimate_rules] ne ""} {
    tool_estimate_rules $rcx_rules
    puts "Function: placement estimate from the extraction rules"
  } else {
    puts "Function: placement estimate from the platform's wire RC"
  }
  estimate_parasitics -placement

  # The base's extracted nets, less those that the patch touches. The
  # database names a net of a unit with an escaped divider, which the SPEF
  # names map takes out, so both are compared without escapes: a touched
  # net of a unit would otherwise keep the base's wire, without the patch's
  # branch (read data bit 0 of genipap_aqm read 38 ps better than routed)
  set touched_plain [dict create]
  foreach net_name [dict keys $touched] {
    dict set touched_plain [string map {\\ ""} $net_name] 1
  }
  set channel [open $base_spef]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set names "*$index" [string map {\\ ""} $name]
  }
  set kept_spef $::env(ECO_ESTIMATE).kept.spef
  set output [open $kept_spef w]
  set skipping 0
  foreach line [split $text "\n"] {
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
      set skipping [dict exists $touched_plain $name]
    }
    if {!$skipping} {
      puts $output $line
    }
    if {[string match "\*END*" $line]} {
      set skipping 0
    }
  }
  close $output
  puts "Function: [dict size $touched_plain] touched nets timed on placement wires, the base's wires on the rest"
  read_spef $kept_spef
  file delete $base_spef $kept_spef
  set report $::env(ECO_ESTIMATE)
  set check [expr {$eco_corner eq "ff" ? "min" : "max"}]
  report_checks -path_delay $check -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 > $report
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]

  set patch_pins {}
  if {[info exists ::env(ECO_NAMES)] && [file size $::env(ECO_NAMES)] > 0} {
    set channel [open $::env(ECO_NAMES)]
    foreach name [split [string trim [read $channel]] "\n"] {
      foreach pin {Y QN} {
        lappend patch_pins {*}[get_pins -quiet $name/$pin]
      }
    }
    close $channel
  }
  set through "none"
  if {[llength $patch_pins] > 0} {
    set paths [find_timing_paths -through $patch_pins -path_delay $check -group_path_count 1]
    if {[llength $paths] > 0} {
      set path [lindex $paths 0]
      set through [format "%.1f ps from %s to %s" [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -through $patch_pins -path_delay $check -group_path_count 5 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 >> $report
    }
  }

  report_check_types -max_slew -max_capacitance -violators > $report.electrical
  set channel [open $report.electrical]
  set misses [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  puts [format "Function estimate: %s %.1f ps at %s on placement wires, through the patch %s, %d slew or capacitance misses" \
          [expr {$check eq "max" ? "setup" : "hold"}] $worst [string toupper $eco_corner] $through $misses]
  exit
}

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
