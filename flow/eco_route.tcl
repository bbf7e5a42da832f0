source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 13_eco_upsized

# NETS OF THE UPSIZED DRIVERS
# The ECO stage took the wires off every net of a driver that it upsized in place. Those nets keep their global
# route guides, which cover the new pins, since a cell grows by a site or two within its global-route cell.
set block [ord::get_db_block]
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {![llength [$net getGuides]]} {
      error "ECO route: net [$net getName] has neither wires nor guides"
    }
    lappend open_nets [$net getName]
  }
}
if {![llength $open_nets]} {
  error "ECO route: no net without wires in 13_eco_upsized"
}
puts "ECO route: [llength $open_nets] nets to route: [lrange $open_nets 0 9]"

# DETAILED ROUTE
# Every other net keeps its wires, and the router repairs only where the new wires meet them.
source $::env(PROJECT_ROOT)/flow/route_retry.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set iterations [expr {[info exists ::env(DRT_END_ITERATION)] ? $::env(DRT_END_ITERATION) : 64}]
lappend open_nets {*}[route_on_wires eco_route $build/reports/13_eco_route_drc.rpt $iterations]

set unwired 0
foreach name $open_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired} {
  error "ECO route: $unwired of the [llength $open_nets] nets are still without wires"
}
set markers [router_markers $build/reports/13_eco_route_drc.rpt]
puts "ECO route: [llength $open_nets] nets routed, $markers router markers"
write_stage 13_eco
