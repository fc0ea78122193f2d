# ============================================================================
# spare_record.tcl                    Spare cell record of the routed block
# ============================================================================

# Usage: make records RECORD_RUN=NNN

source flow/settings.tcl
source flow/common.tcl

set database    $::env(CHECK_DB)
set record_file $::env(RECORD_FILE)
set record_run  $::env(RECORD_RUN)
set bad_input   [expr {[info exists ::env(SPARE_RECORD_BAD)] ? $::env(SPARE_RECORD_BAD) : ""}]

proc fail {message} {
  puts "spare record: FAIL, $message"
  exit 1
}

proc rst_table {columns rows} {
  set widths {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set width [string length [lindex $columns $column]]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $columns] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach width $widths cell $row {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  join $lines \n
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The units and their instances come from the table of the unit picture, so
# that both group cells alike. Cells with no unit prefix are the top level.
set channel [open flow/picture_units.py]
set picture_source [read $channel]
close $channel
set unit_labels {}
set unit_of [dict create]
if {[regexp {\nUNITS = \[\n(.*?)\n\]\n} $picture_source -> unit_table]} {
  foreach {- label instances} [regexp -all -inline {\(\s*"([^"]+)",\s*\[([^\]]*)\]} $unit_table] {
    lappend unit_labels $label
    foreach instance [regexp -all -inline {[A-Za-z0-9_]+} $instances] {
      dict set unit_of $instance $label
    }
  }
}
if {![llength $unit_labels]} {
  fail "no unit table read from flow/picture_units.py"
}
set top_label "Top level"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[catch {read_db $database} message]} {
  fail "database $database not read: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $database]]

# Kinds in the order of the tables, with whether their names carry an index
set kinds {}
foreach {kind master count} $spare_mix {
  lappend kinds $kind 1
}
lappend kinds dff 1 dff_axil 1 icg 0 icg_axil 0 tielo 0 tiehi 0
set kind_names [dict keys $kinds]
set name_pattern "^spare_(r\[0-9\]{2}c\[0-9\]{2})_([join $kind_names |])(\[0-9\]*)\$"

proc spare_instances {} {
  lsort -dictionary -index 0 [lmap inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
      continue
    }
    list $name $inst
  }]
}

# ----------------------------------------------------------------------------
# Bad input, in this session only
# ----------------------------------------------------------------------------

# SPARE_RECORD_BAD=name renames the first spare so that its name does not
# parse, SPARE_RECORD_BAD=tie removes the first cluster's tie-low cell
switch -- $bad_input {
  "" {}
  name {
    lassign [lindex [spare_instances] 0] name inst
    set new_name [regsub {^(spare_[^_]+_)} $name {\1eco_}]
    $inst rename $new_name
    puts "spare record: bad input, $name renamed to $new_name in this session"
  }
  tie {
    set tie_cells [lsearch -all -inline -index 0 -glob [spare_instances] spare_*_tielo]
    lassign [lindex $tie_cells 0] name inst
    if {$name eq ""} {
      fail "no tie-low cell to remove"
    }
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    puts "spare record: bad input, $name removed in this session"
  }
  default {
    fail "SPARE_RECORD_BAD is $bad_input, not name or tie"
  }
}

# ----------------------------------------------------------------------------
# Spares by cluster
# ----------------------------------------------------------------------------

set spares {}
set clusters [dict create]
foreach entry [spare_instances] {
  lassign $entry name inst
  if {![regexp $name_pattern $name -> cluster kind index]} {
    fail "spare $name does not parse as spare_<cluster>_<kind><index>"
  }
  if {[dict get $kinds $kind] != ($index ne "")} {
    fail "spare $name does not parse, $kind [expr {$index eq "" ? "needs" : "takes no"}] index"
  }
  dict set clusters $cluster $kind$index $inst
  lappend spares [list $cluster [lsearch -exact $kind_names $kind] [expr {$index eq "" ? -1 : $index}] \
                    $name $kind $inst]
}
if {![llength $spares]} {
  fail "$stage holds no spare cells"
}
set spares [lsort -integer -index 2 $spares]
set spares [lsort -integer -index 1 $spares]
set spares [lsort -index 0 $spares]

foreach cluster [dict keys $clusters] {
  set members [dict get $clusters $cluster]
  set axil_flops [llength [dict keys $members dff_axil*]]
  foreach {needed wanted} [list icg 1 tielo 1 tiehi 1 icg_axil $axil_flops] {
    if {$wanted && ![dict exists $members $needed]} {
      fail "cluster $cluster has no spare_${cluster}_$needed"
    }
  }
}

# ----------------------------------------------------------------------------
# Free or used
# ----------------------------------------------------------------------------

# A spare is free while its inputs sit on its cluster's tie-low net and its
# outputs are open. A flop counts by its D and its gate's enable, which sits
# on the cluster's tie-high net, since its clock, scan pins and output
# belong to the chains. A gate is used once one of its flops is. A tie cell
# is free while only its own cluster's spares hang on its net.
proc spare_free {cluster kind inst} {
  set tie_low  spare_${cluster}_tie_low
  set tie_high spare_${cluster}_tie_high
  switch -- $kind {
    dff - dff_axil {
      set gate [[ord::get_db_block] findInst spare_${cluster}_[string map {dff icg} $kind]]
      expr {[net_name [$inst findITerm D]] eq $tie_low && $gate ne "NULL"
            && [net_name [$gate findITerm ENA]] eq $tie_high}
    }
    icg - icg_axil {
      if {[net_name [$inst findITerm ENA]] ne $tie_high} {
        return 0
      }
      set flop_kind [string map {icg dff} $kind]
      for {set index 0} {1} {incr index} {
        set flop [[ord::get_db_block] findInst spare_${cluster}_$flop_kind$index]
        if {$flop eq "NULL"} {
          break
        }
        if {[net_name [$flop findITerm D]] ne $tie_low} {
          return 0
        }
      }
      return 1
    }
    tielo - tiehi {
      set pin [expr {$kind eq "tielo" ? "L" : "H"}]
      set own [expr {$kind eq "tielo" ? $tie_low : $tie_high}]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne $own} {
        return 0
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_${cluster}_* [plain_name [$iterm getInst]]]} {
          return 0
        }
      }
      return 1
    }
    default {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_name $iterm] ne $tie_low} {
          return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return 0
        }
      }
      return 1
    }
  }
}

# ----------------------------------------------------------------------------
# Logic cells by unit
# ----------------------------------------------------------------------------

# Cell centres are binned on a grid of the reach, so that a spare looks for
# its nearest cells of each unit in its own bin and the eight around it
set reach [expr {$spare_reach * $dbu}]
set bins [dict create]
set unit_cells [dict create]
foreach label [concat $unit_labels [list $top_label]] {
  dict set unit_cells $label 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set name [plain_name $inst]
  if {[string match spare_* $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set label $top_label
  } else {
    set instance [lindex [split $name /] 0]
    if {![dict exists $unit_of $instance]} {
      fail "cell $name lies in $instance, which is in no unit"
    }
    set label [dict get $unit_of $instance]
  }
  dict incr unit_cells $label
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend bins "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $label $x $y
}
foreach label $unit_labels {
  if {[dict get $unit_cells $label] == 0} {
    fail "unit $label has no cells in $stage"
  }
}

proc units_near {inst} {
  global bins reach
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {int(floor($x / $reach))}]
  set line   [expr {int(floor($y / $reach))}]
  set found [dict create]
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key "[expr {$column + $dx}] [expr {$line + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach {label cell_x cell_y} [dict get $bins $key] {
        if {![dict exists $found $label] && hypot($cell_x - $x, $cell_y - $y) <= $reach} {
          dict set found $label 1
        }
      }
    }
  }
  dict keys $found
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set summary [dict create]
set cluster_rows [dict create]
set near [dict create]
set instance_rows {}
set used 0
foreach spare $spares {
  lassign $spare cluster - - name kind inst
  set master [$inst getMaster]
  set box [$inst getBBox]

  dict incr summary "$kind [$master getName]"

  if {![dict exists $cluster_rows $cluster]} {
    dict set cluster_rows $cluster [list [$box xMin] [$box yMin] 0]
  }
  lassign [dict get $cluster_rows $cluster] x_min y_min count
  dict set cluster_rows $cluster [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
                                    [expr {$count + 1}]]

  foreach label [units_near $inst] {
    dict incr near "$label $kind"
  }

  set free [spare_free $cluster $kind $inst]
  incr used [expr {!$free}]
  lassign [$inst getLocation] x y
  lappend instance_rows [list "``$name``" [$master getName] "[microns $x], [microns $y]" [$inst getOrient] \
                        $cluster [expr {$free ? "free" : "used"}]]
}

set summary_rows {}
set total_area 0.0
foreach kind $kind_names {
  foreach key [lsort [dict keys $summary "$kind *"]] {
    lassign $key - master_name
    set count [dict get $summary $key]
    set area [expr {$count * [master_area [[ord::get_db] findMaster $master_name]]}]
    set total_area [expr {$total_area + $area}]
    lappend summary_rows [list $kind $master_name $count [format %.2f $area]]
  }
}
lappend summary_rows [list Total "" [llength $spares] [format %.2f $total_area]]

set axil_count 0
set cluster_table {}
foreach cluster [lsort [dict keys $cluster_rows]] {
  lassign [dict get $cluster_rows $cluster] x y count
  set axil [dict exists $clusters $cluster icg_axil]
  incr axil_count $axil
  lappend cluster_table [list $cluster "[microns $x], [microns $y]" $count [expr {$axil ? "yes" : "no"}]]
}

set unit_rows {}
foreach label [concat $unit_labels [list $top_label]] {
  set row [list $label [dict get $unit_cells $label]]
  foreach kind $kind_names {
    lappend row [expr {[dict exists $near "$label $kind"] ? [dict get $near "$label $kind"] : 0}]
  }
  lappend unit_rows $row
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set cluster_count [dict size $cluster_rows]
set out [open $record_file w]
# A level with no sign-off run yet names its database instead
set source [expr {$record_run ne "" ? "of sign-off run $record_run" : [file tail $database]}]
puts $out ".. Generated by scripts/spare_record.tcl from the routed database $source. Do not edit.\n"
puts $out "The block holds [llength $spares] spare cells in $cluster_count clusters on a grid of\
[format %.1f $spare_pitch] um, placed after global placement and fixed there. The inputs of the\
logic spares are tied low through their cluster's own tie-low cell and their outputs are\
open. The spare flops shift on the scan chains behind a spare clock gate\
whose functional enable is tied high through the cluster's tie-high cell,\
so that they are clocked in every mode. The following table gives the spare\
cells by kind, with their area in um2.\n"
puts $out [rst_table {Kind Cell Count "Area (um2)"} $summary_rows]
puts $out "\nEvery cluster contains a clock gate on ``clk`` with its flops, the tie\
cells and the logic spares. The $axil_count clusters with registers of ``clk_axil`` within\
[format %.1f $spare_reach] um of their grid point contain a second gate on\
``clk_axil`` with flops of its own. The place is the lower left corner of\
the cluster, in um.\n"
puts $out [rst_table {Cluster Place Cells "clk_axil gate"} $cluster_table]
puts $out "\nA spare is counted for a unit when its centre lies within\
[format %.1f $spare_reach] um of the centre of a logic cell of that unit. Fill,\
decap, tap and end cap cells, the macros and the spares themselves are not\
counted as cells of a unit. The top level holds the cells with no unit\
prefix, such as buffers of the clock tree and of timing repair. The second\
column gives the count of each unit's logic cells.\n"
puts $out [rst_table [concat Unit Cells $kind_names] $unit_rows]
puts $out "\nEvery spare cell is listed below, with the lower left corner of the cell\
as placed, in um. A logic spare is free while all its inputs are on its\
cluster's tie-low net and its outputs are open. A flop is free while its\
``D`` and the enable of its clock gate are on that net, and a clock gate\
while its enable is. A tie-low cell is free while only spares of its own\
cluster are on its net, and a tie-high cell while its output is open.\n"
puts $out [rst_table {Instance Cell Place Orientation Cluster State} $instance_rows]
close $out

puts "spare record: PASS, [llength $spares] spare cells in $cluster_count clusters, $axil_count with a clk_axil gate,\
$used used, [llength $unit_labels] units, from $stage in $record_file"
exit 0
