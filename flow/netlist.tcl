# ============================================================================
# netlist.tcl                         Functional netlists of a layout database
# ============================================================================

# Run with NETLIST_DB, NETLIST_FILE and NETLIST_SINGLE set

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------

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

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Registers of a functional patch
# ----------------------------------------------------------------------------

# A spare flop that holds a register of a patch takes that register's name
# in the netlists, so that equivalence pairs it with the RTL's register.
# NETLIST_NAMES lists "SPARE REGISTER" a line.
set renamed 0
if {[info exists ::env(NETLIST_NAMES)] && $::env(NETLIST_NAMES) ne ""} {
  set channel [open $::env(NETLIST_NAMES)]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "no spare flop $spare for register $register"
    }
    $inst rename [string map {/ \\/} $register]
    incr renamed
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# The reference ties the scan outputs low, so they are taken off here and
# the functional ports alone are compared
set scan_outputs 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr scan_outputs
  }
}
if {$scan_outputs == 0} {
  error "no scan outputs in $::env(NETLIST_DB)"
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "Netlist: [expr {[llength [$block getInsts]] - $removed}] cells written,\
$removed without logic left out, $scan_outputs scan outputs taken off, $renamed spare flops named for\
their registers"

# ----------------------------------------------------------------------------
# Register copies folded back
# ----------------------------------------------------------------------------

# Each copy of the clone stage, <register>_clone<N>, hands its loads back to
# its source and goes. The result is the single netlist through which the
# routed one is compared with the RTL.
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_clone[0-9]+$} [$inst getName] -> source_name]} {
    continue
  }
  set source [$block findInst $source_name]
  if {$source eq "NULL"} {
    error "register copy [$inst getName] has no source"
  }
  set source_net [[$source findITerm QN] getNet]
  set copy_net   [[$inst findITerm QN] getNet]
  if {$source_net eq "NULL" || $copy_net eq "NULL" || [llength [$copy_net getBTerms]]} {
    error "register copy [$inst getName] cannot be folded into its source"
  }
  foreach iterm [$copy_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net
  incr copies
}

write_verilog -remove_cells $physical $::env(NETLIST_SINGLE)
puts "Netlist: $copies register copies folded into their sources"
