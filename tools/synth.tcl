# ============================================================================
# synth.tcl                           Synthesis of genipap_aqm for gatesyn
# ============================================================================

source flow/settings.tcl

set out_dir      $build_dir/synth
set report_dir   $out_dir/reports
file mkdir $report_dir

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty {*}$lib_files
set_dont_use $dont_use_cells
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# ----------------------------------------------------------------------------
# Settings before the design is linked
# ----------------------------------------------------------------------------

# Registers keep their RTL names, polarity and count, so that the register
# by register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Optimised flat, then grouped back into the units for the reports
set_flatten_separator /
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# A proof against an earlier release synthesizes a copy of the RTL
set rtl_dir [expr {[info exists ::env(SYNTH_RTL_DIR)] ? $::env(SYNTH_RTL_DIR) : "rtl"}]
read_rtl -top $design {*}[lsort [glob $rtl_dir/*.sv]]
link_design

set sdc_mode func
read_sdc -read_dir /opt/signoff $sdc_file

# The divider's clock gate is instantiated and must stay as written
set_dont_touch [get_cells u_clock_divider/u_gate/u_cell]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Register enables become clock gates. The gates tie their test enable
# low, and the scan swap moves it to scan_en.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
  -except $clock_gate_except

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out_dir/stages

report_results                       > $report_dir/results.rpt
report_cell_usage                    > $report_dir/cells_by_module.rpt
report_cell_usage -flat              > $report_dir/cells.rpt
report_checks -path_count 20         > $report_dir/timing.rpt

# ----------------------------------------------------------------------------
# Cells, flip-flops and area by unit, and the threshold mix
# ----------------------------------------------------------------------------

proc sum {values} {
  set total 0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

set unit_cells [dict create]
set unit_flops [dict create]
set unit_area  [dict create]
set flavors    [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit (top)
  }
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_flops $unit 0
    dict set unit_area  $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property $cell area]}]
  set ref_name [get_property $cell ref_name]
  if {[string match DFF* $ref_name]} {
    dict incr unit_flops $unit
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref_name -> flavor]} {
    dict incr flavors $flavor
  }
}

set report [open $report_dir/cells_by_unit.rpt w]
puts $report [format "%-22s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-22s %8d %8d %12.2f" $unit \
                  [dict get $unit_cells $unit] [dict get $unit_flops $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-22s %8d %8d %12.2f" total [sum [dict values $unit_cells]] \
                [sum [dict values $unit_flops]] [sum [dict values $unit_area]]]
puts $report ""
set standard [sum [dict values $flavors]]
foreach flavor {L R SL} {
  puts $report [format "%-22s %8d %7.1f%%" "threshold $flavor" [dict get $flavors $flavor] \
                  [expr {100.0 * [dict get $flavors $flavor] / max(1, $standard)}]]
}
close $report

write_netlist -flat -paths $out_dir/$design.v
