source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en; SI stays open until the chains are
# stitched after placement. Synchronizer stages stay plain, so no chain starts or ends on one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp {\.(sync_meta|sync_out|reset_meta|reset_out)\[?} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] synchronizer stages kept plain"
foreach name $kept {
  puts "  kept $name"
}

# LEFTOVER FLOPS
# Any other register would break full scan; stop here rather than leave it off the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master] && [$inst getName] ni $kept} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "registers that cannot take a scan flop:\n[join $plain \n]"
}

write_stage 3_scan
