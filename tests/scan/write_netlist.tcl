# ============================================================================
# write_netlist.tcl                   Scan netlist of a layout database
# ============================================================================

# Run by make scan-shift, with CHECK_DB, SCAN_CHAINS, SCAN_BUILD and
# SCAN_NETLIST set, and SCAN_BAD_COPY for the bad case

source flow/settings.tcl

foreach lib $lib_files {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block   [ord::get_db_block]
set out_dir $::env(SCAN_BUILD)

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc output_pin {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  if {[llength $pins] != 1} {
    error "[plain_name $inst] has [llength $pins] outputs, expected one"
  }
  lindex $pins 0
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

set chained [dict create]
set channel [open $::env(SCAN_CHAINS) r]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*\d+\s+(\d+|out)\s+[01]\s+(\S+)\s*$} $line -> position name]} {
    error "$::env(SCAN_CHAINS):$line_number: line not understood"
  }
  if {$position ne "out"} {
    dict set chained $name 1
  }
}
close $channel
if {![dict size $chained]} {
  error "$::env(SCAN_CHAINS) lists no flip-flops"
}

# ----------------------------------------------------------------------------
# Flip-flops by class
# ----------------------------------------------------------------------------

# Liberty decides what is a flip-flop. The SRAMs are registers to timing
# too, and are left out.
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set flops [plain_name $inst] $inst
  }
}
if {![dict size $flops]} {
  error "no flip-flops found, the Liberty files were not read"
}

# A copy is named after its original with _clone<N>, and is counted as one
# only when that original is a flip-flop of the database
set classes [dict create chain {} synchronizer {} copy {} other {}]
set copies  {}
dict for {name inst} $flops {
  if {[dict exists $chained $name]} {
    dict lappend classes chain $name
  } elseif {[regexp {^(.+)_clone([0-9]+)$} $name -> base index] && [dict exists $flops $base]} {
    dict lappend classes copy $name
    lappend copies [list $base $index [dict get $flops $base] $inst]
  } elseif {[string match $unchained_pattern $name]} {
    dict lappend classes synchronizer $name
  } else {
    dict lappend classes other $name
  }
}
set copies [lsort -index 0 [lsort -integer -index 1 $copies]]

set missing [expr {[dict size $chained] - [llength [dict get $classes chain]]}]
if {$missing} {
  error "$missing flip-flops of $::env(SCAN_CHAINS) are not in the database"
}

# ----------------------------------------------------------------------------
# Flip-flops off the chains
# ----------------------------------------------------------------------------

set unchained [open $out_dir/unchained_flops.txt w]
puts $unchained "# class flop"
foreach class {synchronizer copy other} {
  foreach name [lsort [dict get $classes $class]] {
    puts $unchained "$class $name"
  }
}
close $unchained

set synchronizer_count [llength [dict get $classes synchronizer]]
set copy_count         [llength [dict get $classes copy]]
set other_count        [llength [dict get $classes other]]
puts [format "unchained flops: %d of %d (%d reset synchronizers, %d register copies, %d other)" \
        [expr {$synchronizer_count + $copy_count + $other_count}] [dict size $flops] \
        $synchronizer_count $copy_count $other_count]

# ----------------------------------------------------------------------------
# Register copies
# ----------------------------------------------------------------------------

# The list is what the database holds, and the include gives the testbench
# both outputs of each pair, in the same order, through the netlist's
# escaped instance names
set listing [open $out_dir/register_copies.txt w]
puts $listing "# original copy"
foreach entry $copies {
  lassign $entry base index original copy
  puts $listing "[plain_name $original] [plain_name $copy]"
}
close $listing

set include [open $out_dir/register_copies.svh w]
puts $include "// Register copies of $::env(CHECK_DB)\n"
puts $include "localparam int LINKED_COPIES = [llength $copies];\n"
puts $include "function automatic string linked_copy(int index);"
puts $include "  case (index)"
set index 0
foreach entry $copies {
  puts $include "    $index: return \"[plain_name [lindex $entry 3]]\";"
  incr index
}
puts $include "    default: return \"\";"
puts $include "  endcase"
puts $include "endfunction\n"
puts $include "// Output of the original, then of the copy"
puts $include "function automatic logic \[1:0\] copy_levels(int index);"
puts $include "  case (index)"
set index 0
foreach entry $copies {
  lassign $entry base number original copy
  puts $include [format "    %d: return {dut.\\%s .%s, dut.\\%s .%s};" $index \
                   [plain_name $original] [output_pin $original] [plain_name $copy] [output_pin $copy]]
  incr index
}
puts $include "    default: return 2'bxx;"
puts $include "  endcase"
puts $include "endfunction"
close $include

if {[llength $copies]} {
  puts "register copies: [llength $copies] of [llength [lsort -unique [lmap entry $copies { lindex $entry 0 }]]] registers"
} else {
  puts "register copies: none in the database"
}

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# The first copy's scan input is moved to its original's output, in memory
# only, so that the copy holds the complement once the chain has settled
if {[info exists ::env(SCAN_BAD_COPY)] && $::env(SCAN_BAD_COPY) ni {"" 0}} {
  if {![llength $copies]} {
    error "SCAN_BAD_COPY: no register copy to reconnect"
  }
  lassign [lindex $copies 0] base index original copy
  set net [[$original findITerm [output_pin $original]] getNet]
  set scan_input [$copy findITerm SI]
  if {$scan_input eq "NULL" || $net eq "NULL"} {
    error "SCAN_BAD_COPY: [plain_name $copy] has no scan input or its original no output net"
  }
  $scan_input disconnect
  $scan_input connect $net
  puts "bad copy: SI of [plain_name $copy] moved to net [plain_name $net]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no model and no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match FILLER* $name] || [string match TAPCELL* $name]
        || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
