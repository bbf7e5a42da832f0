source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 10_cts_repair both
set ::clock_tree_built 1
# The barred-cell list is a setting of the session, not of the database: it is set here, for both corners' libraries,
# and holds for every repair of this stage and of the masq revision's slew rounds (flow/global_route_masq.tcl).
set_dont_use_cells
read_constraints func
set_parasitics
set_propagated_clock [all_clocks]

# TIE CELLS
# Synthesis leaves one TIEHI cell for every constant 1 and one TIELO for every constant 0, and repair_design does not
# buffer a tie net. In run base_route_07 a TIEHI at the west end drove 132 loads, the two tag RAMs' 128 write-mask
# pins at the east end among them, and a TIELO drove 39, with 1.35 and 1.15 ns of slew at sign-off: its five worst
# misses. Each load gets a tie cell of its own beside it, here, where the loads stand where they will be routed, and
# the new cells are legalized before the global route. shared_tie_nets returns the tie nets that reach more than one
# load, as "net loads" pairs; on the final database of run base_route_07 it returns {_47219_ 132} {_47220_ 39}.
proc shared_tie_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads > 1} {
        lappend found [list [$net getName] $loads]
      }
    }
  }
  return $found
}
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/$cell/$port
}
# Repeaters that placement repair left on detours go back to their trees' pins before the first route
# (flow/detour_repeaters.tcl; 85 of them more than 10 um out, 6 over 100 um, on the tree database of run base_route_15).
source $project/flow/detour_repeaters.tcl
return_detour_repeaters "before the global route"
detailed_placement -max_displacement {500 160}
check_placement -verbose
set shared [shared_tie_nets]
if {[llength $shared]} {
  error "[llength $shared] tie nets still reach more than one load: [lrange $shared 0 4]"
}
puts "tie cells: one for each load"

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
  # The slew margin is 30%. At 10%, run base_route_08 came out of detailed routing with 41 pins over the slew limit
  # at the slow corner, all but one within 17% of it, on nets whose routes were longer than this stage estimated. At
  # 20%, runs base_route_10 and base_route_11 each kept one pin over it (0.3241 and 0.3213 ns against 0.32 ns), with
  # ten nets over 0.30 ns in base_route_11, the longest of them 168 um: nets that this stage leaves under 80% of the
  # limit reach 101% once routed, so the margin must exceed 21%.
  repair_design -slew_margin 30 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]

  # The stock flow legalizes the buffers of repair_design and routes their nets again before it repairs timing.
  # Each such route here first takes the repeaters that a repair put on a detour back to their trees' pins
  # (flow/detour_repeaters.tcl): the repair builds its trees on the global routes, and on the tree database of run
  # base_route_15 the stage left 759 repeaters more than 10 um outside the box of their trees' pins, 136 of them over
  # 100 um, against 85 before it.
  # Without that, the setup repair of run base_route_08's first attempt found two nets' routes short of their pins
  # (GRT-0304) and stopped when it tried to rebuffer one (RSZ-0074).
  global_route -start_incremental
  return_detour_repeaters "after the design repair"
  detailed_placement -max_displacement {500 160}
  global_route -end_incremental {*}[expr {$router eq "cugr" ? "-use_cugr" : ""}]

  # A setup repair that still stops on RSZ-0074 is run again without buffering moves, and says so.
  proc repair_setup {args} {
    if {[catch {repair_timing -setup {*}$args} message]} {
      if {![string match *RSZ-0074* $message]} {
        error $message
      }
      puts "setup repair stopped with RSZ-0074 (a net's global route short of its pins); run again without buffering"
      repair_timing -setup {*}$args -skip_buffering
    }
  }
  repair_setup -setup_margin 5 -repair_tns 100 -max_passes 5
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 25
  set_case_analysis 0 [get_ports scan_en]
  repair_setup -setup_margin 0 -skip_buffer_removal -max_passes 3

  # INCREMENTAL ROUTE OF THE REPAIRED NETS
  global_route -start_incremental
  return_detour_repeaters "after the setup and hold repair"
  detailed_placement -max_displacement {500 160}
  global_route -end_incremental -congestion_report_file $build/reports/11_congestion_repaired.rpt \
    {*}[expr {$router eq "cugr" ? "-use_cugr" : ""}]
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_worst_slack -min

  # SETUP ROUNDS
  # The incremental route can take a repaired net far round a congested patch. In the first base build of RTL
  # ebf387c it sent the strip input's data bit 40 through 90 ps of wire to the parser's match flops and the stage
  # ended at -153.79 ps after a repair that had met setup. While setup fails, up to GRT_SETUP_ROUNDS rounds (3)
  # repair setup on the routed estimate and route the changed nets again.
  set setup_rounds [expr {[info exists ::env(GRT_SETUP_ROUNDS)] ? $::env(GRT_SETUP_ROUNDS) : 3}]
  for {set round 1} {$round <= $setup_rounds && [sta::worst_slack -max] < 0} {incr round} {
    puts "global route setup round $round: worst slack [format %.2f [sta::worst_slack -max]] ps"
    report_checks -path_delay max -fields {slew cap fanout} -digits 3
    repair_setup -setup_margin 0 -skip_buffer_removal -max_passes 3
    global_route -start_incremental
    return_detour_repeaters "setup round $round"
    detailed_placement -max_displacement {500 160}
    global_route -end_incremental -congestion_report_file $build/reports/11_congestion_setup_round_$round.rpt \
      {*}[expr {$router eq "cugr" ? "-use_cugr" : ""}]
    check_placement -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns
    report_worst_slack -min
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "repeaters more than [detour_limit] um outside their tree's pins after the stage: [llength [detour_repeaters]]"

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
