# ============================================================================
# eco_map.tcl                         Patch logic on the spare cell kinds
# ============================================================================

# Run as: gatesyn tools/eco_map.tcl PATCH.v MAPPED.v GOAL, GOAL speed,
# balanced or area

source flow/settings.tcl
lassign $argv patch_file mapped_file goal

set_thread_count 1
read_liberty {*}[lsearch -all -inline $lib_files *_LVT_*]

# Every cell is barred but the kinds that the spare clusters hold
set spare_cells [list $spare_tie_low $spare_tie_high]
foreach {kind name count} $spare_mix {
  lappend spare_cells $name
}
set_dont_use [get_lib_cells *]
unset_dont_use $spare_cells
set_tie_cells -per_port -low [list $spare_tie_low L] -high [list $spare_tie_high H]

read_rtl -top eco_patch $patch_file
link_design
# A period well under the clock's, so that speed and balanced builds
# shorten the patch's paths, which sit on paths of the base
if {$goal eq "area"} {
  synthesize -goal area
} else {
  synthesize -goal $goal -period 500
}
report_cell_usage -flat
write_netlist $mapped_file
