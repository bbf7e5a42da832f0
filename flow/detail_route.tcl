source $::env(PROJECT_ROOT)/flow/common.tcl
# DRT_RESUME=1 reads the routed database 12_detail_route instead, from a route that ended at its pass cap with router
# markers left, and runs the router on it again: the wires stay, and the router's passes repair at the markers.
set resume [expr {[info exists ::env(DRT_RESUME)] && $::env(DRT_RESUME)}]
if {$resume} {
  source $::env(PROJECT_ROOT)/flow/route_retry.tcl
  read_stage 12_detail_route
  file copy -force $build/reports/12_route_drc.rpt $build/reports/12_route_drc_before_resume.rpt
  puts "route resumed on 12_detail_route with [router_markers $build/reports/12_route_drc.rpt] router markers"
  # DRT_RIPUP=1 also takes the wires off every signal net that a marker names, so that the router lays those nets
  # anew around the others: in run base_route_12 the route's last marker, M2 spacing between a write data net and
  # the edge of bank 1, stood over its last 59 passes.
  if {[info exists ::env(DRT_RIPUP)] && $::env(DRT_RIPUP)} {
    set channel [open $build/reports/12_route_drc.rpt]
    set ripped {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
      }
      if {$net eq "NULL"} {
        error "route_resume: a marker names net $name, which the database does not hold"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $ripped [$net getName]] >= 0} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ripped [$net getName]
    }
    close $channel
    if {![llength $ripped]} {
      error "route_resume: DRT_RIPUP is set, and no marker names a signal net"
    }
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
if {$resume} {
  set taken_off [route_on_wires route_resume $build/reports/12_route_drc.rpt $iterations]
  if {[info exists ripped]} {
    lappend taken_off {*}$ripped
  }
  set block [ord::get_db_block]
  foreach name $taken_off {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "route_resume: net $name, taken off for a pin without access point, is still without wires"
    }
  }
  puts "route resumed: [router_markers $build/reports/12_route_drc.rpt] router markers"
} else {
  detailed_route -droute_end_iter $iterations -verbose 1 \
    -output_drc $build/reports/12_route_drc.rpt -drc_report_iter_step 2
}
check_antennas -report_file $build/reports/12_antenna.rpt
write_stage 12_detail_route
