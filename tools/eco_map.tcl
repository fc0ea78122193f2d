# ============================================================================
# eco_map.tcl                         Patch logic on the spare cell kinds
# ============================================================================

# Run as: gatesyn tools/eco_map.tcl PATCH.v MAPPED.v GOAL [SDC], GOAL
# speed, balanced or area. SDC gives the inputs' arrival times, so that
# late inputs come through few cells.

source flow/settings.tcl
lassign $argv patch_file mapped_file goal sdc_file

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
if {$sdc_file ne ""} {
  read_sdc $sdc_file
}
# A period well under the clock's, so that speed and balanced builds
# shorten the patch's paths, which sit on paths of the base
if {$goal eq "area"} {
  synthesize -goal area
} elseif {$sdc_file ne ""} {
  synthesize -goal $goal
} else {
  synthesize -goal $goal -period 500
}
report_cell_usage -flat
write_netlist $mapped_file
