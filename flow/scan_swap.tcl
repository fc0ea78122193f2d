# ============================================================================
# scan_swap.tcl                       Plain flip-flops to scan flip-flops
# ============================================================================

source flow/settings.tcl
source flow/common.tcl

# The constraints name flops that this stage makes anew, so they are read
# by the next stage only
read_libraries
read_db $build_dir/pnr/pdn.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet $scan_enable_port]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold. The scan flop has
# two more pins, which the database refuses in a master swap, so the cell is
# made anew under the same name and joined to the same nets.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    continue
  }
  if {[string match $unchained_pattern [plain_name $inst]]} {
    lappend kept [plain_name $inst]
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }

  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# ----------------------------------------------------------------------------
# Test enable of the inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Each one
# is moved to scan_en, so that every flop behind it shifts.
set test_enabled 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net      [$test_pin getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    $test_pin disconnect
  }
  $test_pin connect $scan_en
  incr test_enabled
}

global_connect

puts "Scan swap: $swapped flip-flops swapped, [llength $kept] kept plain: [join $kept {, }]"
puts "Scan swap: $test_enabled inferred clock gates enabled by $scan_enable_port in test"
if {[llength $kept] != $unchained_count} {
  error "expected $unchained_count flip-flops off the chains, found [llength $kept]"
}

write_db $build_dir/pnr/scan_swap.odb
