# ============================================================================
# write_netlist.tcl                   Scan netlist of a layout database
# ============================================================================

# Run by make scan-shift, with CHECK_DB and SCAN_NETLIST set

read_db $::env(CHECK_DB)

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
