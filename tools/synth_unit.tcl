# ============================================================================
# synth_unit.tcl                      Patched RTL with one unit built alone
# ============================================================================

# Run as: gatesyn tools/synth_unit.tcl RTL_DIR MODULE OUT_DIR. The release's
# own settings, with MODULE kept behind the ports of its text, so that
# nothing of the rest passes into it. Only that module's cells are taken
# into the reference netlist of a patch.

source flow/settings.tcl
lassign $argv rtl_dir unit_module out_dir
file mkdir $out_dir

set_thread_count $thread_count
read_liberty {*}$lib_files
set_dont_use $dont_use_cells
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# Settings of the release
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /
set_keep_hierarchy -all -across
set_keep_hierarchy -ports $unit_module

read_rtl -top $design {*}[lsort [glob $rtl_dir/*.sv]]
link_design

set sdc_mode func
read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells u_clock_divider/u_gate/u_cell]
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -max_bits $clock_gate_max_bits \
  -except $clock_gate_except

synthesize
report_cell_usage > $out_dir/cells_by_module.rpt
write_netlist $out_dir/$design.v
write_netlist -flat -paths $out_dir/${design}_flat.v
