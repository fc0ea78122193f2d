# ============================================================================
# port_paths.tcl                      Worst port paths of a placed stage
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

set database $::env(CHECK_DB)
set stage    [file rootname [file tail $database]]

read_libraries
read_db $database
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# After the tree the port budgets count from its mean clock arrival, which
# the constraints find while they are read, so the wires come first
set ::clock_tree_built [expr {$stage in $clocked_stages}]
set ::sdc_mode func
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Worst setup slack of each group of ports at SS
# ----------------------------------------------------------------------------

set registers [all_registers -edge_triggered -data_pins]
set groups [list \
  "pixel inputs"     [list -from [get_ports s_axis_pix_t*] -to $registers] \
  "pixel ready"      [list -to [get_ports s_axis_pix_tready]] \
  "stream readies"   [list -from [get_ports {m_axis_rec_tready m_axis_qp_tready}]] \
  "stream outputs"   [list -to [get_ports {m_axis_rec_t* m_axis_qp_t*}]] \
  "register inputs"  [list -from [get_ports s_axil_*] -to $registers] \
  "register outputs" [list -to [get_ports {s_axil_*ready s_axil_*valid s_axil_rdata* s_axil_*resp irq}]] \
  "register to register" [list -from [all_registers -clock_pins] -to $registers] \
]
foreach {label options} $groups {
  set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
  if {$path eq ""} {
    puts "port paths: FAIL, no path for $label"
    exit 1
  }
  puts [format "port paths: %-20s %7.1f ps  %s -> %s" $label [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
