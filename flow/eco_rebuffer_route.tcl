# ROUTING THE SPLIT NETS (ECO_REBUFFER; the step after flow/eco_rebuffer.tcl, for slew and for hold)
# Reads 13_eco_rebuffered.odb, in which the nets of reports/13_eco_rebuffer_nets.txt have guides and no wires. Every
# other net keeps its wires; the detailed router lays the open nets within their guides and repairs where they meet
# the others. Markers left after the first route take their nets' wires off for up to DRT_RIPUP_ROUNDS rounds (2), as
# in the detailed route stage. The routed database is written as 13_eco.odb before it is extracted (an extracted
# session's database is no start for a later route, flow/eco_rebuffer.tcl), and then timed at both corners.
# A pin that the router finds without an access point stops it (DRT-1231), on nets that no split touched. The net of
# that pin is added to reports/13_eco_rebuffer_takeoff.txt, reports/13_eco_rebuffer_retry is written and the step
# stops; the Makefile then runs it again in a new process, which takes the wires off every net of that list before it
# routes. A route started again in the same session kept the markers that the stopped attempt had counted: in trial
# masq_route_08r the third attempt began its first pass at the second attempt's 275 and ended its 64 passes there,
# and in trial masq_route_08t at 364, while the same database with those nets' wires taken off beforehand, in a
# process of its own, came to 8 markers after two passes.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
read_stage 13_eco_rebuffered both
set block [ord::get_db_block]
set channel [open $build/reports/13_eco_rebuffer_nets.txt]
set open_nets [split [string trim [read $channel]] \n]
close $channel
set open_nets [lsearch -all -inline -not -exact $open_nets ""]
set takeoff_file $build/reports/13_eco_rebuffer_takeoff.txt
set taken_off {}
if {[file exists $takeoff_file]} {
  set channel [open $takeoff_file]
  set taken_off [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] ""]
  close $channel
}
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
# The nets of earlier attempts' pins without an access point lose their wires.
foreach name $taken_off {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO rebuffer route: net $name of $takeoff_file is not a routed net of 13_eco_rebuffered"
  }
  odb::dbWire_destroy [$net getWire]
  puts "ECO rebuffer route: net $name taken off (a pin without an access point in an earlier attempt)"
}

# One route in this process. On DRT-1231 the pin's net joins the take-off list and the step stops for a new process.
proc route_once {log_stem report iterations} {
  global build takeoff_file
  set log $build/logs/${log_stem}.log
  if {![catch {tee -file $log [list detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $report]} \
        message]} {
    return
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error "$log_stem: the detailed route stopped ($message)"
  }
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$log_stem: no net on the pin $pin_name that the router could not reach"
  }
  set name [[$iterm getNet] getName]
  set channel [open $takeoff_file a]
  puts $channel $name
  close $channel
  close [open $build/reports/13_eco_rebuffer_retry w]
  error "$log_stem: $pin_name has no access point; net $name is taken off in a new attempt"
}

if {[llength $open_nets]} {
  global_connect
  set_routing_layers -signal M2-M7 -clock M4-M7
  set iterations [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 64}]
  set report $build/reports/13_eco_rebuffer_drc.rpt
  set rerouted [concat $open_nets $taken_off]
  route_once eco_rebuffer_route_pass $report $iterations
  set rounds [expr {[info exists ::env(DRT_RIPUP_ROUNDS)] ? $::env(DRT_RIPUP_ROUNDS) : 2}]
  for {set round 1} {$round <= $rounds && [router_markers $report] > 0} {incr round} {
    set ripped [ripup_marker_nets $report]
    puts "ECO rebuffer route: round $round takes the wires off [llength $ripped] nets that markers name"
    set report $build/reports/13_eco_rebuffer_drc_round_$round.rpt
    lappend rerouted {*}$ripped
    route_once eco_rebuffer_route_round_$round $report $iterations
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
