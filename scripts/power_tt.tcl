# ============================================================================
# power_tt.tcl                        Sign-off run's power at TT, and netlist
# ============================================================================

# Usage: make power-breakdown [POWER_RUN_DIR=build/signoff/genipap_aqm]

set run_dir  [file normalize $::env(POWER_RUN_DIR)]
set out_dir  [file normalize $::env(POWER_OUT)]

# POWER_CORNER=SS reads the run's own corner again, to compare with its table
set corner   [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
set_thread_count 4

proc fail {message} {
  puts "power session: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# What the run's power check read
# ----------------------------------------------------------------------------

# The check's own script names its Liberty, database, parasitics and activity.
# Its settings are read in a safe interpreter, so nothing else of it runs.
set power_script $run_dir/power/power.tcl
if {![file readable $power_script]} {
  fail "no $power_script"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set handle [open $power_script]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate|here) } $line]} {
    $reader eval $line
  }
}
close $handle
foreach key {libs odb spef annotate here} {
  if {![$reader eval [list info exists ::so::$key]]} {
    fail "$power_script sets no ::so::$key"
  }
  set run_setting($key) [$reader eval [list set ::so::$key]]
}
interp delete $reader

# The run's own files are taken from POWER_RUN_DIR, so that a copy of the
# folder reads its own files
proc run_file {path} {
  set recorded [file dirname $::run_setting(here)]
  if {[string first $recorded/ $path] == 0} {
    set path $::run_dir/[string range $path [string length $recorded/] end]
  }
  if {![file readable $path]} {
    fail "no $path"
  }
  return $path
}

if {[file tail $run_setting(odb)] ne "final.odb"} {
  fail "the run read $run_setting(odb), not a final.odb"
}

# The kit's SS files of each family and flavor become the same family and
# flavor at the corner. The SRAMs have one view, which is read as the run
# read it.
set lib_files {}
set swapped 0
foreach lib $run_setting(libs) {
  if {[regexp {^(.*)/asap7sc7p5t_([A-Z]+)_(LVT|RVT|SLVT)_SS_nldm_[^/]*$} $lib -> lib_dir family flavor]} {
    if {$corner eq "SS"} {
      lappend lib_files $lib
    } else {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*]]
      if {[llength $matches] != 1} {
        fail "[llength $matches] $corner Liberty files for $family $flavor in $lib_dir"
      }
      lappend lib_files [lindex $matches 0]
    }
    incr swapped
  } else {
    lappend lib_files [run_file $lib]
  }
}
if {$swapped != 15} {
  fail "the run read $swapped standard-cell Liberty files, not 15"
}

# ----------------------------------------------------------------------------
# Layout, Liberty and parasitics
# ----------------------------------------------------------------------------

# The router cannot read the run's database, which the sign-off tool wrote
# in an older schema. The run's export wrote the same layout as DEF beside
# it, which is read with the LEF files that the export read.
set export_script $run_dir/layout/export.tcl
if {![file readable $export_script]} {
  fail "no $export_script"
}
set handle [open $export_script]
set lef_line [lsearch -inline -regexp [split [read $handle] \n] {^set ::so::lefs }]
close $handle
if {$lef_line eq ""} {
  fail "$export_script names no LEF files"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
$reader eval $lef_line
set lef_files [$reader eval {set ::so::lefs}]
interp delete $reader

foreach lib $lib_files {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def [run_file [file rootname $run_setting(odb)].def]

set spef [run_file [file dirname $run_setting(spef)]/$corner.spef]
set handle [open $spef]
set header [read $handle 2000]
close $handle
if {![regexp -line {^\*DIVIDER /$} $header]} {
  fail "$spef does not divide names with /"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The run's annotation sets each pin through two timer calls of the sign-off
# tool's OpenROAD, in transitions per second. They are given here through
# set_power_activity, in transitions per ns.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [run_file $run_dir/power/ports.sdc]

set annotated 0
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  incr ::annotated
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  incr ::annotated
}
namespace eval ::so {}
source [run_file $run_setting(annotate)]
set listed [array size ::so::activity]
if {$annotated != $listed} {
  fail "$annotated pins and ports annotated of the $listed that the activity lists"
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

file mkdir $out_dir
set corner_name [string tolower $corner]
set table [open $out_dir/power_$corner_name.tsv.new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0.0 0.0 0.0 0.0}
set unmodelled 0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  if {[llength $values] != 4} {
    fail "no power for [get_full_name $inst]"
  }
  if {[$inst liberty_cell] eq "NULL"} {
    incr unmodelled
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
  set totals [lmap sum $totals value $values { expr {$sum + $value} }]
}
close $table
file rename -force $out_dir/power_$corner_name.tsv.new $out_dir/power_$corner_name.tsv

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {object} {
  string map {\\ ""} [$object getName]
}

proc unit_of {inst} {
  set name [plain $inst]
  expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : ""}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_physical {inst} {
  set master [$inst getMaster]
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock source of a clock pin: up through buffers and inverters to a clock
# gate's output (gate), a port (port) or any other cell (cell)
proc clock_source {iterm} {
  set depth 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none - $depth]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [list port [[lindex $ports 0] getName] $depth]
      }
      return [list none - $depth]
    }
    if {[is_clock_gate $driver]} {
      return [list gate [plain $driver] $depth]
    }
    if {![is_buffer $driver]} {
      return [list cell [plain $driver] $depth]
    }
    set inputs [signal_iterms $driver INPUT]
    if {[llength $inputs] != 1 || [incr depth] > 64} {
      return [list cell [plain $driver] $depth]
    }
    set iterm [lindex $inputs 0]
  }
}

# Cells with no unit prefix pass their loads' units back to their drivers.
# Each load pin of a unit's cell counts once, and a chain of cells without a
# unit is followed to its ends.
proc is_passing {inst} {
  expr {[unit_of $inst] eq "" && ![is_physical $inst] && ![[$inst getMaster] isBlock]}
}

array set load_units {}
proc load_units {inst} {
  set key [$inst getId]
  if {[info exists ::load_units($key)]} {
    return $::load_units($key)
  }
  set ::load_units($key) {}
  set counts [dict create]
  foreach output [signal_iterms $inst OUTPUT] {
    set net [$output getNet]
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set sink [$load getInst]
      set unit [unit_of $sink]
      if {$unit ne ""} {
        dict incr counts $unit
      } elseif {[is_passing $sink]} {
        dict for {unit count} [load_units $sink] {
          dict incr counts $unit $count
        }
      }
    }
  }
  set ::load_units($key) $counts
  return $counts
}

proc driver_unit {inst depth} {
  foreach input [signal_iterms $inst INPUT] {
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$candidate getInst]
      set unit [unit_of $driver]
      if {$unit ne ""} {
        return $unit
      }
      if {[is_passing $driver] && $depth < 64} {
        set unit [driver_unit $driver [expr {$depth + 1}]]
        if {$unit ne ""} {
          return $unit
        }
      }
    }
  }
  return ""
}

# The unit of most load pins, or, for a cell that drives ports alone, the
# unit of its first driver
proc driven_unit {inst} {
  set counts [load_units $inst]
  if {[dict size $counts]} {
    set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
    set others [expr {[dict size $counts] - 1}]
    return [list [lindex $ranked 0] loads $others]
  }
  set unit [driver_unit $inst 0]
  if {$unit ne ""} {
    return [list $unit driver 0]
  }
  return [list - none 0]
}

set rows [open $out_dir/netlist.tsv.new w]
puts $rows [join {instance master type area_um2 unit clock_kind clock_source clock_depth driven_unit driven_by other_units} \t]
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type   [expr {[$master isBlock] ? "macro" : ([is_physical $inst] ? "physical" : "cell")}]
  set clock  {- - -}
  foreach iterm [signal_iterms $inst INPUT] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set clock [clock_source $iterm]
      break
    }
  }
  set driven {- - -}
  if {[is_passing $inst]} {
    set driven [driven_unit $inst]
  }
  set unit [unit_of $inst]
  puts $rows [join [list [plain $inst] [$master getName] $type [format %.6f $area] \
                      [expr {$unit eq "" ? "-" : $unit}] {*}$clock {*}$driven] \t]
  incr counted
}
close $rows
file rename -force $out_dir/netlist.tsv.new $out_dir/netlist.tsv

lassign $totals internal switching leakage total
puts [format "power session: %s, %d instances (%d without Liberty), %d pins and ports annotated,\
              internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" \
        $corner $counted $unmodelled $annotated [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
