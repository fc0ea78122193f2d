# ============================================================================
# worst_paths.tcl                     Worst paths of the routed block
# ============================================================================

# Usage: make worst-paths [CHECK_DB=build/pnr/STAGE.odb] [CHECK_SPEF=FILE.spef]

source flow/settings.tcl

set database $::env(CHECK_DB)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set out_dir  $::env(WORST_PATHS_DIR)
set stage    [file rootname [file tail $database]]
set tag      ${mode}_$corner
set session  "$mode at [string toupper $corner]"

proc fail {message} {
  puts "worst paths: FAIL, $message"
  exit 1
}

if {$mode ni {func shift}} {
  fail "no mode $mode, the constraints are timed in func and shift"
}
if {$corner ni {ss ff}} {
  fail "no corner $corner, only ss and ff"
}
if {![file exists $database]} {
  fail "no layout database $database"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics file $spef"
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {$corner eq "ff"} {
  set libraries $fast_lib_files
} else {
  set libraries $lib_files
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $database

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$stage is not routed, and worst paths are read on routed databases only"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
  read_spef $spef
  set parasitics_note "parasitics from [file tail $spef]"
} else {
  set extracted $out_dir/${stage}_$tag.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics_note "parasitics extracted from the routed wires"
}

# A SPEF written for another netlist leaves loaded nets without parasitics,
# which would then be timed as ideal wires. Drivers without loads, such as
# unused SRAM outputs and adder carries, have nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation summary after reading the parasitics"
}
set bare_nets {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    fail "unknown driver $name in the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare_nets [get_full_name $net]
  }
}
if {[llength $bare_nets] && $spef ne ""} {
  fail "[llength $bare_nets] loaded nets lack all or part of their parasitics in [file tail $spef]\
        (first [lindex $bare_nets 0]), which was not written for $stage"
}
if {[llength $bare_nets]} {
  fail "[llength $bare_nets] loaded nets lack all or part of their parasitics after extraction\
        (first [lindex $bare_nets 0])"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The wires are read first, so that the port budgets count from the mean
# clock arrival of the routed tree, which the SDC finds while it is read
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------

# Paths of one report_checks call. Every line must be of a known form, so
# that a change in the report cannot silently drop a figure.
proc read_paths {args} {
  with_output_to_variable text {
    report_checks {*}$args -format full -fields {input_pin net} -digits 1
  }
  set number {-?[0-9]+\.[0-9]+}
  set adjustments {
    {clock uncertainty} {clock reconvergence pessimism} {clock source latency}
    {library setup time} {library hold time} {clock gating setup time} {clock gating hold time}
    {library recovery time} {library removal time}
  }
  set paths {}
  set open 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Delay\s+Time\s+Description$} $line]} {
      continue
    }
    if {$line eq "No paths found."} {
      continue
    }
    if {[regexp {^Startpoint: (\S+)(?: \((.+)\))?$} $line -> name kind]} {
      set path [dict create start $name start_kind $kind end_kind "" group "" type "" rows {} \
                  launch_clock "" launch_time "" launch_latency "" capture_clock "" capture_time "" \
                  capture_latency "" external "" bound "" arrival "" required "" slack ""]
      set open 1
      set heading start_kind
      set side launch
      set net ""
      continue
    }
    if {!$open} {
      fail "report line outside a path: $line"
    }
    if {[regexp {^Endpoint: (\S+)(?: \((.+)\))?$} $line -> name kind]} {
      dict set path end_kind $kind
      set heading end_kind
    } elseif {[regexp {^\((.+)\)$} $line -> kind] && $heading ne ""} {
      dict set path $heading $kind
    } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
      dict set path group $group
      set heading ""
    } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
      dict set path type $type
    } elseif {[regexp "^($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> delay time clock edge]} {
      dict set path ${side}_clock "$clock $edge"
      dict set path ${side}_time $time
    } elseif {[regexp "^($number)\\s+($number)\\s+clock network delay \\((propagated|ideal)\\)$" $line -> delay]} {
      dict set path ${side}_latency $delay
    } elseif {[regexp "^($number)\\s+($number)\\s+(?:\[v^\]\\s+)?input external delay$" $line -> delay]} {
      dict set path external $delay
    } elseif {[regexp "^($number)\\s+($number)\\s+output external delay$" $line -> delay]} {
      dict set path external [format %.1f [expr {$delay == 0 ? 0.0 : -$delay}]]
    } elseif {[regexp "^($number)\\s+($number)\\s+(\[v^\])\\s+(\\S+) \\((\\S+)\\)$" $line -> delay time edge pin cell]} {
      if {$side ne "launch"} {
        fail "pin $pin after the data arrival of [dict get $path start]"
      }
      dict lappend path rows [list $delay $time $pin $cell $net]
      set net ""
    } elseif {[regexp "^($number)\\s+(\[v^\])\\s+(\\S+) \\((\\S+)\\)$" $line -> time edge pin cell]} {
      if {$side ne "capture"} {
        fail "pin $pin without a delay before the data arrival of [dict get $path start]"
      }
    } elseif {[regexp {^(\S+) \(net\)$} $line -> name]} {
      set net $name
    } elseif {[regexp "^($number)\\s+data arrival time$" $line -> time]} {
      if {$side eq "launch"} {
        dict set path arrival $time
        set side capture
      }
    } elseif {[regexp "^($number)\\s+data required time$" $line -> time]} {
      dict set path required $time
    } elseif {[regexp "^($number)\\s+($number)\\s+(max_delay|min_delay)$" $line -> delay]} {
      dict set path bound $delay
    } elseif {[regexp "^($number)\\s+($number)\\s+(.+)$" $line -> delay time label] && $label in $adjustments} {
      continue
    } elseif {[regexp "^($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
      dict set path slack $slack
      lappend paths [finish_path $path]
      set open 0
    } else {
      fail "unparsed report line: $line"
    }
  }
  if {$open} {
    fail "report ends inside the path from [dict get $path start]"
  }
  return $paths
}

# Checks that a path has every figure, and adds its stages. A stage is a
# cell arc and the wire that it drives. The first stage is the launching
# register from its clock pin, or for an input port the wire from its pin,
# whose driving cell counts with the external delay.
proc finish_path {path} {
  set start [dict get $path start]
  foreach key {group type arrival required slack rows} {
    if {[dict get $path $key] eq ""} {
      fail "no $key in the path from $start"
    }
  }
  foreach side {launch capture} {
    if {[dict get $path ${side}_clock] ne "" && [dict get $path ${side}_latency] eq ""} {
      fail "no $side clock latency in the path from $start"
    }
  }

  set stages {}
  set previous ""
  foreach row [dict get $path rows] {
    lassign $row delay time pin cell net
    set port [expr {$cell in {in out}}]
    set instance [expr {$port ? $pin : [string range $pin 0 [string last / $pin]-1]}]
    if {$previous eq ""} {
      if {$port} {
        lappend stages [list $pin "input port" 0.0 0.0 ""]
      } else {
        lappend stages [list $instance "$cell, launch" $delay 0.0 ""]
      }
    } elseif {!$port && $instance eq $previous} {
      lassign [lindex $stages end] name type cell_delay wire_delay
      if {$name eq $instance} {
        lset stages end 2 [expr {$cell_delay + $delay}]
      } else {
        lappend stages [list $instance $cell $delay 0.0 ""]
      }
    } else {
      lassign [lindex $stages end] name type cell_delay wire_delay
      lset stages end [list $name $type $cell_delay [expr {$wire_delay + $delay}] $net]
    }
    set previous $instance
  }

  set cells 0.0
  set wires 0.0
  foreach entry $stages {
    set cells [expr {$cells + [lindex $entry 2]}]
    set wires [expr {$wires + [lindex $entry 3]}]
  }
  dict set path end [lindex [dict get $path rows] end 2]
  dict set path stages $stages
  dict set path depth [expr {[llength $stages] - 1}]
  dict set path cells $cells
  dict set path wires $wires
  return $path
}

# ----------------------------------------------------------------------------
# Sections of this mode and corner
# ----------------------------------------------------------------------------

# Setup is read at SS and hold at FF
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set sections {}

# Shift runs at a tenth of the functional clock, so only its port groups are
# read for setup
if {!($mode eq "shift" && $check eq "setup")} {
  lappend sections [list $check "[string totitle $check], five worst endpoints" 5 {}]
}

# Each group is the SDC's own port list of that name, which read_sdc leaves
# as a global variable. The resets have no list there, and the SDC drops
# their hold check.
set port_groups {
  pixel_inputs      func   from  {setup hold}
  pixel_outputs     func   to    {setup hold}
  stream_inputs     func   from  {setup hold}
  stream_outputs    func   to    {setup hold}
  register_inputs   func   from  {setup hold}
  register_outputs  func   to    {setup hold}
  resets            func   from  {setup}
  scan_inputs       shift  from  {setup hold}
  scan_outputs      shift  to    {setup hold}
}
set resets [get_ports {rst_n axil_rst_n}]

foreach {group group_mode side checks} $port_groups {
  if {$group_mode ne $mode || $check ni $checks} {
    continue
  }
  if {![info exists $group] || ![llength [set $group]]} {
    fail "no port list $group after reading the constraints"
  }
  lappend sections [list $group "Port group $group, worst $check path" 1 \
                      [list -$side [set $group]]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set results {}
foreach section $sections {
  lassign $section name title count selection
  set paths [read_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
               -sort_by_slack {*}$selection]
  if {![llength $paths]} {
    fail "no $check paths for $name in $session"
  }
  set ranked [lsort -real -index 0 [lmap path $paths { list [dict get $path slack] $path }]]
  set paths [lmap entry [lrange $ranked 0 $count-1] { lindex $entry 1 }]
  foreach path $paths {
    if {[dict get $path type] ne $delay} {
      fail "a $delay report gave a [dict get $path type] path for $name"
    }
  }
  lappend results [list $name $title $count $paths]
}

# ----------------------------------------------------------------------------
# Excerpts
# ----------------------------------------------------------------------------

proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

proc skew {path} {
  if {[dict get $path launch_latency] eq "" || [dict get $path capture_latency] eq ""} {
    return -
  }
  format %.1f [expr {[dict get $path capture_latency] - [dict get $path launch_latency]}]
}

proc clock_text {path side} {
  set clock [dict get $path ${side}_clock]
  if {$clock eq ""} {
    return none
  }
  return "$clock at [dict get $path ${side}_time]"
}

set excerpt_file $out_dir/$tag.txt
set channel [open $excerpt_file w]
puts $channel "Worst paths of $stage in $session, propagated clocks, $parasitics_note."
puts $channel "Times in ps. Skew is the capture clock latency less the launch clock latency."
foreach result $results {
  lassign $result name title requested paths
  puts $channel "\n$title\n"
  set rank 0
  foreach path $paths {
    incr rank
    set start_kind [expr {[dict get $path start_kind] eq "" ? "" : " ([dict get $path start_kind])"}]
    puts $channel [format "%-10s%s" "#$rank" "slack [figure [dict get $path slack]], group [dict get $path group]"]
    puts $channel [format "  %-10s%s" from "[dict get $path start]$start_kind"]
    puts $channel [format "  %-10s%s" to [dict get $path end]]
    puts $channel [format "  %-10s%s" clocks \
                     "launch [clock_text $path launch], capture [clock_text $path capture]"]
    set times "arrival [figure [dict get $path arrival]], required [figure [dict get $path required]]"
    if {[dict get $path external] ne ""} {
      append times ", external delay [figure [dict get $path external]]"
    }
    if {[dict get $path bound] ne ""} {
      append times ", [dict get $path type] delay [figure [dict get $path bound]]"
    }
    puts $channel [format "  %-10s%s" times $times]
    puts $channel [format "  %-10s%s" latency \
                     "launch [figure [dict get $path launch_latency]],\
                      capture [figure [dict get $path capture_latency]], skew [skew $path]"]
    puts $channel [format "  %-10s%s" logic \
                     "depth [dict get $path depth], cells [figure [dict get $path cells]],\
                      wires [figure [dict get $path wires]]"]
    set largest [lsort -real -decreasing -index 0 [lmap entry [dict get $path stages] {
      list [expr {[lindex $entry 2] + [lindex $entry 3]}] $entry
    }]]
    foreach ranked [lrange $largest 0 2] {
      lassign [lindex $ranked 1] instance type cell_delay wire_delay net
      set wire_text [expr {$net eq "" ? "" : " on $net"}]
      puts $channel [format "  %-10s%s" stage \
                       "$instance ($type) cell [figure $cell_delay], wire [figure $wire_delay]$wire_text"]
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Summary table
# ----------------------------------------------------------------------------

# Every session adds its lines, and the first one writes the heading
set columns "%-18s %-5s %-6s %-5s %7s %8s %8s %7s %7s %6s %5s %6s %6s  %s"
set table_file $out_dir/worst_paths.txt
if {![file exists $table_file]} {
  set channel [open $table_file w]
  puts $channel "Worst paths of $stage, $parasitics_note. Times in ps, skew is capture less launch latency.\n"
  puts $channel [format $columns Section Mode Corner Check Slack Arrival Required Launch Capture Skew \
                   Depth Cells Wires "Startpoint -> Endpoint"]
  close $channel
}

set channel [open $table_file a]
set count 0
set least ""
foreach result $results {
  lassign $result name title requested paths
  set rank 0
  foreach path $paths {
    incr rank
    incr count
    set label [expr {$requested > 1 ? "$name $rank" : $name}]
    puts $channel [format $columns $label $mode [string toupper $corner] $check \
                     [figure [dict get $path slack]] [figure [dict get $path arrival]] \
                     [figure [dict get $path required]] [figure [dict get $path launch_latency]] \
                     [figure [dict get $path capture_latency]] [skew $path] [dict get $path depth] \
                     [figure [dict get $path cells]] [figure [dict get $path wires]] \
                     "[dict get $path start] -> [dict get $path end]"]
    if {$least eq "" || [dict get $path slack] < $least} {
      set least [dict get $path slack]
    }
  }
}
close $channel

puts [format "worst paths: REPORTED, %s in %s, %d paths in %d sections, least %s slack %.1f ps, %s" \
        $stage $session $count [llength $results] $check $least $parasitics_note]
exit 0
