# ============================================================================
# timing_setup.tcl                    Database, constraints and parasitics at SS
# ============================================================================

# Sourced by the timing checks. Reads CHECK_DB and, if set, CHECK_SPEF, and
# leaves stage, routed, tree_built, clock_note and parasitics_note.

source flow/settings.tcl

set database $::env(CHECK_DB)
set stage    [file rootname [file tail $database]]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

foreach lib $lib_files {
  read_liberty $lib
}
read_db $database
set ::sdc_mode func
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Routing and clock tree
# ----------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A built tree's leaf buffers drive at most 64 sinks each, so a net with
# far more register clock pins means that no tree was built
set sinks_by_net [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr sinks_by_net [get_name [get_property $pin net]]
}
set widest_clock_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $sinks_by_net] 1]
set tree_built [expr {$widest_clock_net <= 100}]

if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clock_note "propagated clocks"
} else {
  set clock_note "ideal clocks"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no parasitics file $spef"
  }
  read_spef $spef
  set parasitics_note "parasitics from [file tail $spef]"
} elseif {$routed} {
  # The timer sees extracted wires only once they are read back as SPEF.
  # Without this the clock tree and the stages were timed on pin loads
  # alone, 65 to 85 ps early at the clock pins of run 028.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set extracted $build_dir/checks/${stage}_ss.spef
  file mkdir [file dirname $extracted]
  write_spef $extracted
  read_spef $extracted
  set parasitics_note "parasitics extracted from the routed wires"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics_note "parasitics estimated from placement"
}
