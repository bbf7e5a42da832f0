# MACRO CLOCK LEAD ON THE ROUTED DATABASE (ECO_STEPS, mk/eco.mk)
# Design review R10 wants each macro clock pin to arrive 30 to 50 ps ahead of the registers that launch into it, at
# the fast corner. The tree stages set the lead on placement parasitics (flow/cts_repair.tcl, aim 38 to 42 ps), and
# routing moves it: in run masq_route_07 the extracted final database put the tag RAMs' clock pins at 50.4 to 55.0 ps.
# Each macro clock pin has a buffer of its own (clock_macro_N), so this step swaps that buffer to a slower or faster
# Vt (SL, L, R), which keeps its size, pins and wires, until the lead lies within the window less ECO_LEAD_MARGIN ps
# (3.0) at each end, or no flavour is left. The lead is measured as flow/clock_tree.tcl and scripts/clock_report.tcl
# measure it: late rise arrivals in a session with the fast corner alone, here on the wires extracted by the ECO stage.
# Reads 13_eco_vt.odb (the ECO stage's Vt repair), writes 13_eco_lead.odb for flow/eco_rebuffer.tcl; the swaps are
# listed in reports/13_eco_lead.txt.
# Each swap is judged here on the extracted wires, with replace_cell, and made on a clean copy (below).
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clock_tree.tcl
read_stage 13_eco_vt fast
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/13_eco_lead.spef
read_spef $build/reports/13_eco_lead.spef

set block [ord::get_db_block]
set margin [expr {[info exists ::env(ECO_LEAD_MARGIN)] ? $::env(ECO_LEAD_MARGIN) : 3.0}]
lassign $::macro_clock_lead_window window_min window_max
set lead_min [expr {$window_min + $margin}]
set lead_max [expr {$window_max - $margin}]

# A pin's shapes as text: layer and box of each, in the master's own coordinates.
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set applied {}

# The slowest and fastest flavours map to themselves, so that a lead still outside the window there ends the search.
set slower {_SL _L _L _R _R _R}
set faster {_R _L _L _SL _SL _SL}
set list [open $build/reports/13_eco_lead.txt w]
puts $list [format "%-42s %-16s %-22s %-22s %9s %9s" pin buffer from to lead_ps after_ps]
foreach entry [macro_clock_pins] {
  lassign $entry inst clock patterns
  set pin [$inst getName]/$clock
  set net [[$inst findITerm $clock] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    error "ECO lead: $pin is not on a net of its own buffer"
  }
  set buffer [[$net getFirstOutput] getInst]
  set name [$buffer getName]
  set master [[$buffer getMaster] getName]
  set lead [macro_clock_lead $inst $clock $patterns]
  set after $lead
  set now $master
  while {$after > $lead_max || $after < $lead_min} {
    set step [expr {$after > $lead_max ? $slower : $faster}]
    if {![regexp {^(.*)(_SL|_L|_R)$} $now -> stem flavour]} {
      error "ECO lead: $name is $now, of no known flavour"
    }
    set target "$stem[dict get $step $flavour]"
    if {$target eq $now || ![llength [get_lib_cells -quiet */$target]]} break
    replace_cell $name [lindex [get_lib_cells */$target] 0]
    set next [macro_clock_lead $inst $clock $patterns]
    # A swap that crosses the window to the far side is kept only if it leaves the lead nearer the window.
    if {($next < $lead_min && $after > $lead_max && $lead_min - $next > $after - $lead_max)
        || ($next > $lead_max && $after < $lead_min && $next - $lead_max > $lead_min - $after)} {
      replace_cell $name [lindex [get_lib_cells */$now] 0]
      break
    }
    set now $target
    set after $next
  }
  if {$now ne $master} {
    lappend applied [list $name $master $now]
  }
  puts $list [format "%-42s %-16s %-22s %-22s %9.1f %9.1f" $pin $name $master $now $lead $after]
  puts [format "ECO lead: %-42s %-16s %-22s -> %-22s %6.1f -> %6.1f ps" $pin $name $master $now $lead $after]
}
close $list

# The swaps are made on a second copy of 13_eco_vt.odb that the extractor has not read: a detailed route on a
# database written from a session that had extracted its wires found 1.78 million violations in its first pass (run
# masq_route_08), as the ECO stage's full path had found (run base_route_06), and the next step routes on this one.
# Each swap keeps the cell's size and pin shapes, and no net may lose its wires.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/13_eco_vt.odb
set routed_block [[$routed getChip] getBlock]
proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired_nets $routed_block]
foreach swap $applied {
  lassign $swap name old new
  set inst [$routed_block findInst $name]
  set old_master [$routed findMaster $old]
  set new_master [$routed findMaster $new]
  if {$inst eq "NULL" || [$inst getMaster] ne $old_master || $new_master eq "NULL"} {
    error "ECO lead: cannot swap $name from $old to $new in the copy of 13_eco_vt"
  }
  if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
    error "ECO lead: $name from $old to $new changes its size"
  }
  foreach mterm [$old_master getMTerms] {
    set other [$new_master findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      error "ECO lead: $name from $old to $new changes pin [$mterm getName]"
    }
  }
  if {![$inst swapMaster $new_master]} {
    error "ECO lead: swapMaster refused $name to $new"
  }
}
if {[unwired_nets $routed_block] != $unwired_before} {
  error "ECO lead: the swaps took the wires off [expr {[unwired_nets $routed_block] - $unwired_before}] nets"
}
puts "ECO lead: [llength $applied] macro clock buffers swapped to another Vt (reports/13_eco_lead.txt), window\
  $lead_min to $lead_max ps at the fast corner"
report_worst_slack -min
odb::write_db $routed $build/13_eco_lead.odb
