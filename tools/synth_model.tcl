# ============================================================================
# synth_model.tcl                     gatesyn of an SRAM wrapper with its model
# ============================================================================
# gatesyn tools/synth_model.tcl TOP NETLIST STAGES SOURCES..
#
# STAGES receives the inner stages of synthesis, which the equivalence job
# takes as hints to pair the SRAM array's registers.

lassign $argv top netlist stages
source flow/settings.tcl

# The model's array is built from flip-flops, and the SRAM's own Liberty
# is left out so that the array is not taken for the macro
read_liberty {*}[lsearch -all -inline -not -regexp $lib_files {fakeram}]
set_thread_count $thread_count
set_memory_limit 200000

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}[lrange $argv 3 end]
link_design
synthesize -stages $stages
write_netlist -flat $netlist
