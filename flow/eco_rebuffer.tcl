# SLEW AND HOLD BY A BUFFER ON THE ROUTED NET (ECO_STEPS = "eco_lead eco_rebuffer", mk/eco.mk)
# For hold, see HOLD BY A BUFFER AT THE SINK below; what follows is the slew split.
# The ECO stage's Vt swaps strengthen a driver in place (flow/eco.tcl), which cannot help where the wire itself is the
# load. In run masq_route_07 eight pins on three nets stayed 2% to 5% over the slew limit at SS after those swaps, each
# driver already in SLVT, on nets whose routes came out longer than the global route's estimate, and strip data bit 79
# (net8512) stood at 0.82 ns, on a route of 374 um for 130 um between its pins (flow/global_route_masq.tcl).
# This step takes each net still over the slew limit at the slow corner after the ECO stage's swaps, finds on its
# routed wires the point halfway along the path from the driver to the farthest sink, and puts a buffer
# (ECO_REBUFFER_CELL, BUFx6f_ASAP7_75t_SL) in the free sites nearest that point. The sinks beyond the point move to a
# new net from the buffer. The old net loses its wires and its global route guides; each of the two nets gets guides
# on the global route cells that its part of the old wires runs through (the driver's side for the old net, the far
# side for the new one), with a stack of guides at the buffer and at the split point and a path of guides between the
# two. In trial masq_route_08r both nets took the old net's whole guides, and the detailed route ended with 275
# markers, 138 of them shorts, nearly all where the two nets ran side by side in guides that had room for one wire
# (trial masq_route_08s, the same database routed without a restart, had 336 markers at the end of its first pass).
# flow/eco_rebuffer_route.tcl then lays the two nets while every other net keeps its wires, and times the result.
# Reads 13_eco_lead.odb (flow/eco_lead.tcl), writes 13_eco_rebuffered.odb, reports/13_eco_rebuffer.txt and the nets to
# route in reports/13_eco_rebuffer_nets.txt.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/slew_report.tcl
set input 13_eco_lead
read_stage $input both
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_name [expr {[info exists ::env(ECO_REBUFFER_CELL)] ? $::env(ECO_REBUFFER_CELL) : "BUFx6f_ASAP7_75t_SL"}]
set buffer_master [[ord::get_db] findMaster $cell_name]
if {$buffer_master eq "NULL"} {
  error "ECO rebuffer: no master $cell_name"
}

# Timing on the extracted wires, as in flow/eco.tcl: the SPEF is read again after the SDC, whose port loads come later.
set ::clock_tree_built 1
set_parasitics
define_process_corner -ext_model_index 0 X
proc extract_and_read {label} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/reports/13_eco_$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/13_eco_$label.spef
  }
}
extract_and_read rebuffer_before
read_constraints func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/13_eco_rebuffer_before.spef
}
puts "ECO rebuffer before:"
report_worst_slack -max
report_worst_slack -min

# THE ROUTED WIRES AS A GRAPH
# Nodes are "layer x y"; a segment joins every node of its layer that lies on it, in order, so that a wire that meets
# another in its middle is joined there; a via joins its two layers at one point. Patches (rectangles) carry no path.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO rebuffer: net [$net getName] has no wires"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set layer ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    switch $op {
      0 - 1 { set layer [[$decoder getLayer] getName]; set previous "" }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} {
          lappend segments [list $layer {*}$previous $x $y]
        }
        set previous [list $x $y]
      }
      6 - 7 {
        set top [[$decoder getLayer] getName]
        if {$previous eq ""} {
          error "ECO rebuffer: a via of net [$net getName] without a point"
        }
        lappend vias [list $layer $top {*}$previous]
        set layer $top
      }
      2 - 3 { error "ECO rebuffer: net [$net getName] has a wire kind ($op) this step does not read" }
      default {}
    }
  }
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    dict set nodes "$layer $x1 $y1" 1
    dict set nodes "$layer $x2 $y2" 1
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict set nodes "$bottom $x $y" 1
    dict set nodes "$top $x $y" 1
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set on {}
    dict for {node -} $nodes {
      lassign $node node_layer x y
      if {$node_layer ne $layer} continue
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
          && ($x1 == $x2 || $y1 == $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}] 1]
      set b [lindex $on $i 1]
      set length [expr {[lindex $on $i 0] - [lindex $on [expr {$i - 1}] 0]}]
      dict lappend edges $a [list $b $length]
      dict lappend edges $b [list $a $length]
    }
  }
  foreach via $vias {
    lassign $via bottom top x y
    dict lappend edges "$bottom $x $y" [list "$top $x $y" 0]
    dict lappend edges "$top $x $y" [list "$bottom $x $y" 0]
  }
  return [list $nodes $edges]
}

# The node nearest a pin's shapes, on M1 or M2 where there is one.
proc pin_node {iterm nodes} {
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach pass {low any} {
    dict for {node -} $nodes {
      lassign $node layer x y
      if {$pass eq "low" && $layer ni {M1 M2}} continue
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {$dx + $dy + 0.001 * (abs($x - $cx) + abs($y - $cy))}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $node]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq "" || [lindex $best 0] > 2000} {
    error "ECO rebuffer: no wire within 2 um of pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lindex $best 1]
}

# Shortest distances and predecessors from one node.
proc wire_distances {edges source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list [list 0 $source]]
  while {[llength $open]} {
    set open [lsort -integer -index 0 $open]
    lassign [lindex $open 0] d node
    set open [lrange $open 1 end]
    if {$d > [dict get $distance $node]} continue
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set nd [expr {$d + $length}]
      if {![dict exists $distance $next] || $nd < [dict get $distance $next]} {
        dict set distance $next $nd
        dict set previous $next $node
        lappend open [list $nd $next]
      }
    }
  }
  return [list $distance $previous]
}

# FREE SITES NEAR A POINT
# The left edge, row and orientation of the free span of a given width nearest (x, y), on the row's site grid, among
# the rows within 20 um; nothing placed, no placement blockage and no macro's halo lies in the span.
proc free_site_near {x y width {taken_boxes {}}} {
  set block [ord::get_db_block]
  set reach 20000
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach - $width || [$box xMin] > $x + $reach + $width
        || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        continue
      }
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend obstacles {*}$taken_boxes
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $reach} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < [$row_box yMax] && $y2 > $row_y} {
        lappend taken [list $x1 $x2]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set origin [$row_box xMin]
    set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach left [list [expr {$want - $step * $site}] [expr {$want + $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < $origin || $right > [$row_box xMax]} continue
        set clear 1
        foreach span $taken {
          if {[lindex $span 0] < $right && $left < [lindex $span 1]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + ([$row_box yMax] - $row_y) / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left $row_y [$row getOrient]]
        }
        break
      }
      if {$best ne "" && $step * $site > [lindex $best 0]} break
    }
  }
  if {$best eq ""} {
    error "ECO rebuffer: no free span of [expr {double($width) / 1000}] um within 20 um of ($x, $y)"
  }
  return [lrange $best 1 end]
}

# The global route cell that holds a point, as a box.
proc gcell_box {x y} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [[ord::get_db_block] getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set x1 [lindex $xs 0]; set x2 [lindex $xs end]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    if {$x >= [lindex $xs $i] && $x < [lindex $xs [expr {$i + 1}]]} {
      set x1 [lindex $xs $i]; set x2 [lindex $xs [expr {$i + 1}]]
      break
    }
  }
  set y1 [lindex $ys 0]; set y2 [lindex $ys end]
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    if {$y >= [lindex $ys $i] && $y < [lindex $ys [expr {$i + 1}]]} {
      set y1 [lindex $ys $i]; set y2 [lindex $ys [expr {$i + 1}]]
      break
    }
  }
  return [list $x1 $y1 $x2 $y2]
}


# GUIDES FROM ROUTED WIRES
# A graph edge on one layer becomes one guide on the cells it runs through; an edge between layers (a via) becomes a
# guide on each of the two layers at the via's cell. The guides take the global router's form: a wire guide names its
# own layer, a via guide the layer at its other end.
proc edge_guides {a b} {
  lassign $a layer_a ax ay
  lassign $b layer_b bx by
  lassign [gcell_box $ax $ay] a1 a2 a3 a4
  lassign [gcell_box $bx $by] b1 b2 b3 b4
  if {$layer_a eq $layer_b} {
    return [list [list $layer_a $layer_a [list [expr {min($a1, $b1)}] [expr {min($a2, $b2)}] \
      [expr {max($a3, $b3)}] [expr {max($a4, $b4)}]]]]
  }
  return [list [list $layer_a $layer_b [list $a1 $a2 $a3 $a4]] [list $layer_b $layer_a [list $a1 $a2 $a3 $a4]]]
}

# Whether each node's path from the driver runs through a given node, as a dict of node to 0 or 1.
proc nodes_beyond {distance previous through} {
  set beyond [dict create]
  dict for {node -} $distance {
    set walk {}
    set value 0
    set current $node
    while {1} {
      if {[dict exists $beyond $current]} {
        set value [dict get $beyond $current]
        break
      }
      if {$current eq $through} {
        set value 1
        break
      }
      lappend walk $current
      if {![dict exists $previous $current]} break
      set current [dict get $previous $current]
    }
    foreach visited $walk {
      dict set beyond $visited $value
    }
    dict set beyond $through 1
  }
  return $beyond
}


# THE SPLITS
# Each net is read and its split chosen in this session, whose wires the extraction has read; the edits are then made
# on a second copy of the input database that the extractor has not read, as the ECO stage makes its swaps
# (flow/eco.tcl). A database written from a session that has extracted its wires is no start for the detailed router:
# run masq_route_08's first trials, routed on such databases, had it report 1.78 million violations by 30% of its
# first pass, on nets far from any split, where the same route on 12_detail_route.odb found none by 40%.
set violators [slew_violator_pins "ECO rebuffer"]
puts "ECO rebuffer: [llength $violators] pins over the slew limit at the slow corner before"
set nets [dict create]
foreach pin_name $violators {
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    error "ECO rebuffer: pin $pin_name is on net [$net getName], a clock or port net, which this step does not split"
  }
  dict set nets [$net getName] $net
}

# HOLD BY A BUFFER AT THE SINK
# An endpoint whose hold slack is under ECO_HOLD_BUFFER_MARGIN ps (5.0) after the ECO stage's Vt swaps gets a buffer
# (ECO_HOLD_BUFFER_CELL, BUFx2_ASAP7_75t_R) in the free sites nearest its pin, which alone moves to the buffer's new
# net; the old wires stay with the old net, which now ends at the buffer. This serves paths that the swaps cannot
# slow, such as a port's input buffer, already in RVT, driving one scan flop: in the base build of commit 5b93542
# sign-off read hold +1.6 ps at FF from scan_in[3] to the SI pin of u_strip_counters.event_counter[2].value[12] on
# this machine, and -0.78 ps on the same path in builds of the same commit on two other machines. An endpoint is
# taken only where its setup slack is at least ECO_HOLD_BUFFER_SETUP ps (60.0), which covers the buffer's delay at SS
# with room for the moved wire, and where the pin is a sink of a signal net between cells. Where both a slew split
# and a hold buffer fall on one net, the slew split is made and the hold endpoint is named as left.
set hold_margin [expr {[info exists ::env(ECO_HOLD_BUFFER_MARGIN)] ? $::env(ECO_HOLD_BUFFER_MARGIN) : 5.0}]
set hold_setup [expr {[info exists ::env(ECO_HOLD_BUFFER_SETUP)] ? $::env(ECO_HOLD_BUFFER_SETUP) : 60.0}]
set hold_cell_name [expr {[info exists ::env(ECO_HOLD_BUFFER_CELL)] ? $::env(ECO_HOLD_BUFFER_CELL) : \
  "BUFx2_ASAP7_75t_R"}]
set hold_master [[ord::get_db] findMaster $hold_cell_name]
if {$hold_master eq "NULL"} {
  error "ECO rebuffer: no master $hold_cell_name"
}
set hold_nets [dict create]
set hold_left {}
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin -sort_by_slack]
puts "ECO rebuffer: [llength $hold_ends] endpoints with hold slack under $hold_margin ps before"
# A path goes stale once the timer updates, so every endpoint is read before any slack is asked for, and the slack
# is then the pin's: in the masq build of commit e290047 a path's own slack, read in the same loop, stopped the step
# with a segmentation fault in sta::Properties::getProperty.
set hold_names {}
foreach path_end $hold_ends {
  lappend hold_names [get_full_name [get_property $path_end endpoint]]
}
foreach pin_name $hold_names {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend hold_left [list $pin_name [get_property [get_ports $pin_name] slack_min] "an output port"]
    continue
  }
  set hold_slack [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < $hold_setup} {
    lappend hold_left [list $pin_name $hold_slack [format "setup slack %.2f ps" $setup_slack]]
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    lappend hold_left [list $pin_name $hold_slack "on net [$net getName], not a signal net between cells"]
    continue
  }
  if {[dict exists $nets [$net getName]] || [dict exists $hold_nets [$net getName]]} {
    lappend hold_left [list $pin_name $hold_slack "on net [$net getName], which is split already"]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict set hold_nets [$net getName] [list $net $iterm $pin_name $hold_slack $setup_slack]
}
foreach left $hold_left {
  puts "ECO rebuffer: hold endpoint [lindex $left 0] ([format %.2f [lindex $left 1]] ps) left: [lindex $left 2]"
}

set splits {}
set count 0
set taken {}
set jobs {}
dict for {name net} $nets {
  lappend jobs [list slew $name $net "" ""]
}
dict for {name hold} $hold_nets {
  lassign $hold net iterm pin_name
  lappend jobs [list hold $name $net $iterm $pin_name]
}
foreach job $jobs {
  lassign $job reason name net hold_iterm hold_pin
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "ECO rebuffer: net $name has no driver"
  }
  lassign [wire_graph $net] nodes edges
  set source [pin_node $driver $nodes]
  lassign [wire_distances $edges $source] distance previous
  set sinks {}
  set far ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set node [pin_node $iterm $nodes]
    if {![dict exists $distance $node]} {
      error "ECO rebuffer: the wires of net $name do not join its driver to [[$iterm getInst] getName]"
    }
    lappend sinks [list $iterm $node]
    if {$far eq "" || [dict get $distance $node] > [dict get $distance [lindex $far 1]]} {
      set far [list $iterm $node]
    }
  }
  # The split point: for slew, halfway along the path to the farthest sink, on the path's edge that holds it; for
  # hold, at the node of the endpoint's pin, so that the buffer takes that sink alone.
  if {$reason eq "hold"} {
    set far ""
    foreach sink $sinks {
      if {[lindex $sink 0] eq $hold_iterm} {
        set far $sink
      }
    }
    if {$far eq ""} {
      error "ECO rebuffer: hold endpoint $hold_pin is not a sink of net $name"
    }
    if {![dict exists $previous [lindex $far 1]]} {
      error "ECO rebuffer: hold endpoint $hold_pin lies at the driver's node of net $name"
    }
  }
  set path_length [dict get $distance [lindex $far 1]]
  set half [expr {$reason eq "hold" ? double($path_length) : $path_length / 2.0}]
  set node [lindex $far 1]
  while {[dict exists $previous $node] && [dict get $distance [dict get $previous $node]] > $half} {
    set node [dict get $previous $node]
  }
  set after $node
  set before [dict get $previous $node]
  lassign $before - bx by
  lassign $after - ax ay
  set span [expr {[dict get $distance $after] - [dict get $distance $before]}]
  set fraction [expr {$span > 0 ? ($half - [dict get $distance $before]) / $span : 0.0}]
  set split_x [expr {round($bx + $fraction * ($ax - $bx))}]
  set split_y [expr {round($by + $fraction * ($ay - $by))}]
  # The old wires by side: edges with both ends beyond the split go to the new net, the split edge is cut at the
  # split point, and every other edge stays with the old net.
  set beyond [nodes_beyond $distance $previous $after]
  set driver_guides {}
  set far_guides {}
  set split_node [list [lindex $before 0] $split_x $split_y]
  dict for {node neighbours} $edges {
    foreach edge $neighbours {
      set other [lindex $edge 0]
      if {[string compare $node $other] > 0} continue
      if {![dict exists $beyond $node] || ![dict exists $beyond $other]} {
        error "ECO rebuffer: the wires of net $name hold a piece that its driver does not reach"
      }
      if {($node eq $before && $other eq $after) || ($node eq $after && $other eq $before)} {
        lappend driver_guides {*}[edge_guides $before $split_node]
        lappend far_guides {*}[edge_guides $split_node $after]
      } elseif {[dict get $beyond $node] && [dict get $beyond $other]} {
        lappend far_guides {*}[edge_guides $node $other]
      } else {
        lappend driver_guides {*}[edge_guides $node $other]
      }
    }
  }
  # A stack from M1 to M3 at each pin's cell, on its net's side.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cell [gcell_box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_guides [list [list M1 M2 $cell] [list M2 M1 $cell] [list M2 M3 $cell] [list M3 M2 $cell]]
    set side driver_guides
    foreach sink $sinks {
      if {[lindex $sink 0] eq $iterm && [dict get $beyond [lindex $sink 1]]} {
        set side far_guides
      }
    }
    lappend $side {*}$pin_guides
  }
  set driver_guides [lsort -unique $driver_guides]
  set far_guides [lsort -unique $far_guides]
  # Sinks whose path from the driver passes through the edge move to the buffer.
  set moved {}
  set kept 0
  foreach sink $sinks {
    lassign $sink iterm node
    set through 0
    while {[dict exists $previous $node]} {
      if {$node eq $after} {
        set through 1
        break
      }
      set node [dict get $previous $node]
    }
    if {$through} {
      lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } else {
      incr kept
    }
  }
  if {$reason eq "hold" && $moved ne [list [list [[$hold_iterm getInst] getName] [[$hold_iterm getMTerm] getName]]]} {
    puts "ECO rebuffer: hold endpoint $hold_pin left: its node on net $name carries [llength $moved] sinks"
    continue
  }
  set master_here [expr {$reason eq "hold" ? $hold_master : $buffer_master}]
  # A span chosen for an earlier buffer is taken too.
  lassign [free_site_near $split_x $split_y [$master_here getWidth] $taken] left row_y orient
  lappend taken [list $left $row_y [expr {$left + [$master_here getWidth]}] [expr {$row_y + [$master_here getHeight]}]]
  incr count
  lappend splits [list $name $count $left $row_y $orient $split_x $split_y $moved $kept [llength $sinks] $path_length \
    $driver_guides $far_guides $reason [$master_here getName]]
}

# THE EDITS, ON A SECOND COPY OF THE INPUT DATABASE
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$input.odb
set routed_block [[$routed getChip] getBlock]
set routed_tech [[$routed getTech] getName]
set list [open $build/reports/13_eco_rebuffer.txt w]
puts $list [format "%-40s %-16s %-6s %-20s %8s %8s %6s %6s %s" net buffer reason cell path_um split_um moved kept \
  location_um]
set to_route {}
proc copy_guide {net layer via box} {
  set tech [[[[$net getBlock] getChip] getDb] getTech]
  set rect [odb::Rect]
  $rect init {*}$box
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
}
foreach split $splits {
  lassign $split name index left row_y orient split_x split_y moved kept sinks path_length driver_guides far_guides \
    reason master_name
  set master [$routed findMaster $master_name]
  set net [$routed_block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "ECO rebuffer: net $name is not wired in the copy of $input"
  }
  set buffer_name [expr {$reason eq "hold" ? "eco_hold_$index" : "eco_rebuffer_$index"}]
  set buffer [odb::dbInst_create $routed_block $master $buffer_name]
  $buffer setOrient $orient
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus PLACED
  set box [$buffer getBBox]
  if {[$box xMin] != $left || [$box yMin] != $row_y} {
    error "ECO rebuffer: $buffer_name lies at [$box xMin] [$box yMin], not at $left $row_y"
  }
  set new_net [odb::dbNet_create $routed_block "${buffer_name}_net"]
  $new_net setSigType SIGNAL
  foreach sink $moved {
    lassign $sink inst_name mterm_name
    set iterm [[$routed_block findInst $inst_name] findITerm $mterm_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "ECO rebuffer: $inst_name/$mterm_name is not on net $name in the copy"
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  # Guides: each net's side of the old wires, a stack at the buffer and at the split point, and a path between the
  # two cells.
  lassign [gcell_box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
    g1x1 g1y1 g1x2 g1y2
  lassign [gcell_box $split_x $split_y] g2x1 g2y1 g2x2 g2y2
  set layers {M1 M2 M3 M4 M5 M6 M7}
  foreach guide $driver_guides {
    copy_guide $net {*}$guide
  }
  foreach guide $far_guides {
    copy_guide $new_net {*}$guide
  }
  foreach target [list $net $new_net] {
    for {set i 0} {$i < [llength $layers] - 1} {incr i} {
      set layer [lindex $layers $i]
      set up [lindex $layers [expr {$i + 1}]]
      copy_guide $target $layer $up [list $g1x1 $g1y1 $g1x2 $g1y2]
      copy_guide $target $layer $up [list $g2x1 $g2y1 $g2x2 $g2y2]
      # The path from the buffer's cell to the split point's: across on M4, along on M5, joined at the corner.
      copy_guide $target $layer $up [list $g2x1 $g1y1 $g2x2 $g1y2]
    }
    copy_guide $target M4 M4 [list [expr {min($g1x1, $g2x1)}] $g1y1 [expr {max($g1x2, $g2x2)}] $g1y2]
    copy_guide $target M5 M5 [list $g2x1 [expr {min($g1y1, $g2y1)}] $g2x2 [expr {max($g1y2, $g2y2)}]]
  }
  lappend to_route $name [$new_net getName]
  set location [format "%.2f %.2f" [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
  set split_length [expr {$reason eq "hold" ? double($path_length) : $path_length / 2.0}]
  puts $list [format "%-40s %-16s %-6s %-20s %8.1f %8.1f %6d %6d %s" $name $buffer_name $reason $master_name \
    [expr {double($path_length) / $dbu}] [expr {$split_length / $dbu}] [llength $moved] $kept $location]
  puts "ECO rebuffer: net $name ($reason), path [format %.1f [expr {double($path_length) / $dbu}]] um to the split's sink,\
    $buffer_name ($master_name) at ($location) drives [llength $moved] of $sinks sinks"
}
close $list
if {![llength $splits]} {
  puts "ECO rebuffer: no net over the slew limit and no hold endpoint to buffer; the database is written through\
    unchanged"
}
set channel [open $build/reports/13_eco_rebuffer_nets.txt w]
puts $channel [join $to_route \n]
close $channel
puts "ECO rebuffer: [llength $splits] buffers; [llength $to_route] nets without wires for flow/eco_rebuffer_route.tcl"
odb::write_db $routed $build/13_eco_rebuffered.odb
