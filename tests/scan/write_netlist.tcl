# ============================================================================
# write_netlist.tcl                   Scan netlist of a layout database
# ============================================================================

# Usage: CHECK_DB=build/pnr/STAGE.odb SCAN_NETLIST=FILE.v
#        laypnr -exit -no_splash tests/scan/write_netlist.tcl

read_db $::env(CHECK_DB)

# Taps, fill and decaps have no model and no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match FILLER* $name] || [string match TAPCELL* $name]
        || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
