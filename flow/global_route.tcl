source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 10_cts_repair both
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
source $project/flow/route_layers.tcl
set_global_route_layers
# CUGR routes the whole block in under a minute where FastRoute took a minute an overflow iteration
# (runs/base_route_01.rst). GRT_ROUTER=fastroute restores the stock router.
set router [expr {[info exists ::env(GRT_ROUTER)] ? $::env(GRT_ROUTER) : "cugr"}]
set options [list -congestion_report_file $build/reports/11_congestion.rpt -congestion_iterations 30 -allow_congestion \
  -verbose]
switch $router {
  fastroute { }
  cugr {
    # Nets are routed in order of slack, the worst 30% first, so that CUGR's detours fall on nets with slack: on the
    # 1dbb252 post-tree database the estimated total setup slack after the route went from -522 ns to -118 ns
    # (runs/base_groute_03.rst).
    lappend options -use_cugr -critical_nets_percentage 30
  }
  default { error "GRT_ROUTER is fastroute or cugr, not $router" }
}
global_route {*}$options
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# GRT_REPAIR=0 leaves the repairs out, for a first pass that only has to reach detailed routing.
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  # The scan enable's case analysis hides its tree from repair, and its routed detours to the clock gates' SE pins
  # left 45 of the 188 slew misses of run base_route_06, so it is lifted here as in the resize stage.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5
  set_dont_use_cells
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 25
  set_case_analysis 0 [get_ports scan_en]
  reset_dont_use
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes 3

  # INCREMENTAL ROUTE OF THE REPAIRED NETS
  global_route -start_incremental
  detailed_placement -max_displacement {500 160}
  global_route -end_incremental -congestion_report_file $build/reports/11_congestion_repaired.rpt \
    {*}[expr {$router eq "cugr" ? "-use_cugr" : ""}]
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PORT BUFFER COUNT
# Repair may take a port's buffer away or hang logic beside it; sign-off's electrical check counts the ports so left.
puts "port buffers: [llength [unbuffered_ports]] ports meet logic with no buffer between"
write_stage 11_global_route

# CONGESTION MAP
# The router's usage over capacity per global-route cell on the layers that carry the channel and bank-crossing
# traffic, as pictures and as tables.
foreach layer {M2 M4 M5 M6} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -width 1000 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/reports/11_congestion_$layer.png
  gui::dump_heatmap Routing $build/reports/11_congestion_$layer.csv
}
