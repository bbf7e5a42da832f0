# ROUTING THE SPLIT NETS (ECO_REBUFFER; the step after flow/eco_rebuffer.tcl)
# Reads 13_eco_rebuffered.odb, in which the nets of reports/13_eco_rebuffer_nets.txt have guides and no wires. Every
# other net keeps its wires; the detailed router lays the open nets within their guides and repairs where they meet
# the others. Markers left after the first route take their nets' wires off for up to DRT_RIPUP_ROUNDS rounds (2), as
# in the detailed route stage. The routed database is written as 13_eco.odb before it is extracted (an extracted
# session's database is no start for a later route, flow/eco_rebuffer.tcl), and then timed at both corners.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
read_stage 13_eco_rebuffered both
set block [ord::get_db_block]
set channel [open $build/reports/13_eco_rebuffer_nets.txt]
set open_nets [split [string trim [read $channel]] \n]
close $channel
set open_nets [lsearch -all -inline -not -exact $open_nets ""]
foreach name $open_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO rebuffer route: no net $name in 13_eco_rebuffered"
  }
  if {[$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
    error "ECO rebuffer route: net $name should have guides and no wires"
  }
}
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unwired [unwired_nets]
if {[lsort $unwired] ne [lsort $open_nets]} {
  error "ECO rebuffer route: nets without wires are [llength $unwired], not the [llength $open_nets] listed"
}

if {[llength $open_nets]} {
  global_connect
  set_routing_layers -signal M2-M7 -clock M4-M7
  set iterations [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 64}]
  set report $build/reports/13_eco_rebuffer_drc.rpt
  set rerouted $open_nets
  lappend rerouted {*}[route_on_wires eco_rebuffer_route $report $iterations]
  set rounds [expr {[info exists ::env(DRT_RIPUP_ROUNDS)] ? $::env(DRT_RIPUP_ROUNDS) : 2}]
  for {set round 1} {$round <= $rounds && [router_markers $report] > 0} {incr round} {
    set ripped [ripup_marker_nets $report]
    puts "ECO rebuffer route: round $round takes the wires off [llength $ripped] nets that markers name"
    set report $build/reports/13_eco_rebuffer_drc_round_$round.rpt
    lappend rerouted {*}$ripped {*}[route_on_wires eco_rebuffer_route_round_$round $report $iterations]
  }
  check_nets_routed "ECO rebuffer route" [lsort -unique $rerouted]
  if {[llength [unwired_nets]]} {
    error "ECO rebuffer route: [llength [unwired_nets]] nets are without wires after the route"
  }
  puts "ECO rebuffer route: [llength [lsort -unique $rerouted]] nets routed, [router_markers $report] router markers"
}

write_stage 13_eco

# TIMING AFTER, as in flow/eco.tcl: the SPEF is read again after the SDC, whose port loads come later.
set ::clock_tree_built 1
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/13_eco_rebuffer_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/13_eco_rebuffer_after.spef
}
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/13_eco_rebuffer_after.spef
}
puts "ECO rebuffer after:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -violators
