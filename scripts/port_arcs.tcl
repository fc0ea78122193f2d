# ============================================================================
# port_arcs.tcl                       Port paths of the routed database
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set corner $::env(ARC_CORNER)

if {$corner eq "ff"} {
  foreach lib $fast_lib_files {
    read_liberty $lib
  }
} else {
  read_libraries
}
read_db $::env(ARC_DB)
read_spef $::env(ARC_SPEF)

# The database is timed with the constraints that the models were written
# from, func with the clock port undriven, so that both count from the same
# clock edge at the pin
set ::clock_tree_built 1
set ::sdc_mode func
set ::sdc_views 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set channel [open $::env(ARC_REPORT) w]
puts $channel "@corner $corner"
puts $channel "@pass derated"

# Ten paths a port, so that the endpoint of the largest margin is among
# them even where pessimism removal reorders the slacks
proc report_paths {args} {
  with_output_to_variable text {
    report_checks {*}$args -format full_clock_expanded -fields {slew} -digits 3 -no_line_splits \
      -group_path_count 10 -endpoint_path_count 10
  }
  puts $::channel [string trimright $text]
  return $text
}

proc report_pin_arrival {pin} {
  puts $::channel "@arrival [get_full_name $pin]"
  with_output_to_variable text { report_arrival -digits 3 $pin }
  puts $::channel [string trimright $text]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clock_sources {}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  puts $channel "@clock [get_name $clock] $sources"
  lappend clock_sources {*}$sources
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# A path delay end carries no capture clock, so the latency at its register
# is reported beside it
set latencies_reported {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  puts $channel "@port $name input"
  foreach transition {rise fall} {
    foreach {check delay} {setup max hold min} {
      puts $channel "@paths $name $check $transition"
      set text [report_paths -${transition}_from $port -path_delay $delay]
      if {![regexp {\m(max|min)_delay\M} $text]} {
        continue
      }
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay \
                          -group_path_count 10 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint_clock_pin]
        if {$pin ne "" && [get_full_name $pin] ni $latencies_reported} {
          lappend latencies_reported [get_full_name $pin]
          puts $channel "@clock_pin [get_full_name [get_property $path_end endpoint]] [get_full_name $pin]"
          report_pin_arrival $pin
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The models leave out path exceptions with -to, as the timer warns when it
# writes them, so the outputs are timed without them too. This keeps the
# func false path on scan_out from hiding the arcs that the models carry.
unset_path_exceptions -to [all_outputs]

# An output reached from registers of more than one clock is also timed
# from each launching clock alone, without derates as the models are
# written. The models keep only the arcs launched by the clock of the clock
# port, and these paths show what they leave out.
proc report_launches {port} {
  set name [get_full_name $port]
  set clocks {}
  foreach clock [all_clocks] {
    if {[llength [find_timing_paths -from $clock -to $port -path_delay min_max]]} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] < 2} {
    return
  }
  foreach clock $clocks {
    foreach transition {rise fall} {
      foreach {check delay} {late max early min} {
        puts $::channel "@launch $name $check $transition [get_name $clock]"
        report_paths -from $clock -${transition}_to $port -path_delay $delay
      }
    }
  }
}

proc report_outputs {} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {1e15 * [sta::port_ext_pin_cap $port max]}]
    if {$name in $::clock_sources} {
      puts $::channel "@port $name clock"
      puts $::channel [format "@load %s %.4f" $name $load]
      report_pin_arrival $port
      continue
    }
    puts $::channel "@port $name output"
    puts $::channel [format "@load %s %.4f" $name $load]
    foreach transition {rise fall} {
      foreach {check delay} {late max early min} {
        puts $::channel "@paths $name $check $transition"
        report_paths -${transition}_to $port -path_delay $delay
      }
    }
  }
}

report_outputs

# The models write their delay arcs without the variation derates, so the
# outputs are timed again without them
unset_timing_derate
puts $channel "@pass underated"
report_outputs
foreach port [all_outputs] {
  if {[get_full_name $port] ni $clock_sources} {
    report_launches $port
  }
}

puts $channel "@end"
close $channel
puts "port arcs: [string toupper $corner] paths of [llength [all_inputs]] inputs and [llength [all_outputs]] outputs written"
