# ============================================================================
# views.tcl                           Abstract, timing models and netlists
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# abstract writes the LEF alone, from the layout without libraries. func
# and shift write the constraints of their mode, func also the netlists.
# ss and ff write one timing model each, with only that corner loaded.
set session  $::env(VIEW_SESSION)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every cover layer gets one obstruction over the die, which the writer
# merges with the wires below it. The obstructions go into the loaded
# database only, which this session never writes back.
if {$session eq "abstract"} {
  read_db $::env(VIEW_DB)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  foreach name $abstract_cover_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "Views: no layer $name to cover"
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef $view_dir/$design.lef.full

  # The implant layers carry the cells' own shapes, which change with any
  # placement and mean nothing to the parent's router, so only routing and
  # cut layers stay in the obstructions
  set input  [open $view_dir/$design.lef.full]
  set output [open $view_dir/$design.lef w]
  set in_obs  0
  set keeping 1
  set dropped [dict create]
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      set in_obs 0
      set keeping 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer   [$tech findLayer [lindex $words 1]]
      set keeping [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
      if {!$keeping} {
        dict set dropped [lindex $words 1] 1
      }
    }
    if {!$in_obs || $keeping} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $view_dir/$design.lef.full
  puts "Views: abstract written, [join $abstract_cover_layers {, }] covered over the die,\
        obstructions of [join [lsort [dict keys $dropped]] {, }] left out"
  exit
}

if {$session eq "ff"} {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The wires are read before the constraints, so that the port budgets count
# from the mean clock arrival of the routed tree. The func session extracts
# the SS wires, which shift and ss read back.
set corner [expr {$session eq "ff" ? "ff" : "ss"}]
set spef   $view_dir/${design}_$corner.spef
if {$session in {func ff}} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The models leave the clock port without a driver, which they would
# otherwise count into every arc. place is a flow mode only and has no view.
set ::clock_tree_built 1
set ::sdc_mode [expr {$session eq "shift" ? "shift" : "func"}]
set ::sdc_views [expr {$session in {ss ff}}]
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The written constraints stand alone, without the sign-off procedures that
# the project's SDC sources. Each model's own constraints are kept beside it
# for the check of its clock port. The gate netlist leaves out the taps and
# fillers, which have no timing view, and the power netlist keeps them.
set physical_cells [list $tap_cell {*}$filler_cells]

switch $session {
  func {
    write_verilog -remove_cells $physical_cells $view_dir/$design.v
    write_verilog -include_pwr_gnd $view_dir/${design}_power.v
    write_sdc $view_dir/${design}_func.sdc
    puts "Views: netlists, SS parasitics and func constraints written"
  }
  shift {
    write_sdc $view_dir/${design}_shift.sdc
    puts "Views: shift constraints written"
  }
  default {
    write_sdc $view_dir/${design}_${corner}_model.sdc
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    puts [format "Views: %s model written, setup WNS %.1f ps, hold WNS %.1f ps" [string toupper $corner] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}
