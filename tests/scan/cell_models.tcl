# ============================================================================
# cell_models.tcl                     Cell models from the kit's Liberty
# ============================================================================

# Run by make scan-shift, with SCAN_BUILD set

yosys -import
source flow/settings.tcl

set out_dir $::env(SCAN_BUILD)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------

# The SRAMs take the bench's models, so only the standard cells are read.
# Liberty gives the clock gates no output function, and read_liberty skips
# them, so they are modelled below.
set cell_libs [lsearch -all -inline -not -regexp $lib_files {fakeram}]
foreach lib $cell_libs {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $out_dir/cells.v

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every ICG of the kit gets the same model: the enable is latched while the
# clock is low, and SE opens the gate like ENA.
set gate_names {}
foreach lib $cell_libs {
  if {[string match *.gz $lib]} {
    set channel [open $lib rb]
    zlib push gunzip $channel
  } else {
    set channel [open $lib r]
  }
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} $text] {
    lappend gate_names $name
  }
}
if {![llength $gate_names]} {
  error "no clock gate cells in the Liberty files"
}

set models [open $out_dir/clock_gates.v w]
foreach name [lsort -unique $gate_names] {
  puts $models "module $name (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"
}
close $models
puts "cell models: [llength [lsort -unique $gate_names]] clock gates modelled"
