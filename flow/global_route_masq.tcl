# GLOBAL ROUTE OF THE MASQ REVISION
# The base's stage (flow/global_route.tcl), and then rounds of slew repair on its final routed estimate. The base's
# stage repairs design and timing and then routes the repaired nets once more, after which nothing repairs: in run
# masq_route_07 that last incremental route took strip data bit 79 (net8512, 130 um between its pins) 374 um round by
# the south edge, 96 um of it on M2, and the stage's own closing report read 0.81 ns of slew at its two flops, which
# sign-off read as 0.82 ns and 26 ps short of setup on the final database. Each round here runs while the stage's
# closing report still lists a pin over the slew limit, up to GRT_SLEW_ROUNDS rounds (2): the same design repair
# and margins, the repaired nets legalized and routed again, setup repaired without removing buffers, and a last
# incremental route. The database is then written again; the congestion maps are those of the base's stage.
source $::env(PROJECT_ROOT)/flow/global_route.tcl
source $::env(PROJECT_ROOT)/flow/slew_report.tcl


# repair_design stops with RSZ-0074 on a net whose global route the incremental router could not restore from its
# guides (GRT-0304: in run masq_route_08, net12199 of a south-edge read chain link, two of its nine pins uncovered).
# Such a net is held with set_dont_touch while the repair runs again, at most ten times, and is named; the detailed
# router lays it from its guides as before.
proc repair_design_around_lost_routes {args} {
  global build
  set held {}
  for {set attempt 1} {1} {incr attempt} {
    set log $build/logs/global_route_slew_repair_$attempt.log
    if {![catch {tee -file $log [list repair_design {*}$args]} message]} break
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$attempt > 10 || ![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $text -> name]} {
      error "global route slew round: repair_design stopped ($message), see $log"
    }
    set_dont_touch [get_nets $name]
    lappend held $name
    puts "global route slew round: repair_design stopped on net $name (RSZ-0074), which is held and skipped"
  }
  foreach name $held {
    unset_dont_touch [get_nets $name]
  }
  return $held
}

set rounds [expr {[info exists ::env(GRT_SLEW_ROUNDS)] ? $::env(GRT_SLEW_ROUNDS) : 2}]
set incremental [expr {$router eq "cugr" ? "-use_cugr" : ""}]
for {set round 1} {$round <= $rounds} {incr round} {
  set pins [slew_violator_pins "global route"]
  puts "global route slew round $round: [llength $pins] pins over the slew limit: [lrange $pins 0 9]"
  if {![llength $pins]} break
  unset_case_analysis [get_ports scan_en]
  repair_design_around_lost_routes -slew_margin 30 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  return_detour_repeaters "slew round $round, after the design repair"
  detailed_placement -max_displacement {500 160}
  global_route -end_incremental {*}$incremental
  estimate_parasitics -global_routing
  repair_setup -setup_margin 0 -skip_buffer_removal -max_passes 3
  global_route -start_incremental
  return_detour_repeaters "slew round $round, after the setup repair"
  detailed_placement -max_displacement {500 160}
  global_route -end_incremental -congestion_report_file $build/reports/11_congestion_slew_round_$round.rpt \
    {*}$incremental
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}
set pins [slew_violator_pins "global route"]
puts "global route slew rounds: [llength $pins] pins over the slew limit after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "repeaters more than [detour_limit] um outside their tree's pins after the slew rounds: [llength [detour_repeaters]]"
puts "port buffers: [llength [unbuffered_ports]] ports meet logic with no buffer between"
write_stage 11_global_route
