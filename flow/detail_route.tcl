source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
# DRT_RESUME=1 reads the routed database 12_detail_route instead, from a route that ended at its pass cap with router
# markers left, and runs the router on it again: the wires stay, and the router's passes repair at the markers.
set resume [expr {[info exists ::env(DRT_RESUME)] && $::env(DRT_RESUME)}]
set taken_off {}
# The Makefile's rip-up rounds set DRT_ROUND, which names the round's logs and reports.
set stem [expr {[info exists ::env(DRT_ROUND)] ? "ripup_round_$::env(DRT_ROUND)" : "route_resume"}]
if {$resume} {
  read_stage 12_detail_route
  file copy -force $build/reports/12_route_drc.rpt $build/reports/12_route_drc_before_$stem.rpt
  puts "route resumed on 12_detail_route with [router_markers $build/reports/12_route_drc.rpt] router markers"
  # DRT_RIPUP=1 also takes the wires off every signal net that a marker names, so that the router lays those nets
  # anew around the others: in run base_route_12 the route's last marker, M2 spacing between a write data net and
  # the edge of bank 1, stood over its last 59 passes.
  if {[info exists ::env(DRT_RIPUP)] && $::env(DRT_RIPUP)} {
    set ripped [ripup_marker_nets $build/reports/12_route_drc.rpt]
    lappend taken_off {*}$ripped
    puts "route resumed: wires taken off [llength $ripped] nets named by the markers: $ripped"
  }
} else {
  read_stage 11_global_route
}
if {![grt::have_routes]} {
  error "the stage's database holds no global route"
}

# DETAILED ROUTE
# DRT_END_ITERATION caps the router's passes (64 by default), and the markers that remain are written out for the
# record. Runs base_route_01 and base_route_02 were capped at two and seven passes for time, with global-route
# overflow left in the bands.
set_routing_layers -signal M2-M7 -clock M4-M7
set iterations [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 64}]
set report $build/reports/12_route_drc.rpt
if {$resume} {
  lappend taken_off {*}[route_on_wires $stem $report $iterations]
  check_nets_routed $stem $taken_off
  puts "route resumed: [router_markers $report] router markers"
} else {
  detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $report -drc_report_iter_step 2
}

puts "detailed route: [router_markers $report] router markers at the end of the stage"
check_antennas -report_file $build/reports/12_antenna.rpt
write_stage 12_detail_route
