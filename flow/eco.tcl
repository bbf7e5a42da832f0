source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 12_detail_route both

# SCAN OUTPUT NETS
# Restitching a chain moved its scan_out port to a new last flop, but the port's old net kept the port's name and
# its repair buffers, which still serve the old flop's functional loads. write_verilog then joined that net to the
# port, giving the netlist two drivers on four scan outputs and loops through them (run base_route_01). The old
# nets are renamed; names carry no geometry, so the routing stays as it is.
set block [ord::get_db_block]
set renamed 0
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set stale [$block findNet "scan_out\[$index\]"]
  if {$stale ne "NULL" && $stale ne [$port getNet]} {
    $stale rename "scan_out_${index}_unused"
    incr renamed
  }
}
puts "renamed $renamed stale scan output nets"

# TIMING ON THE ROUTED DATABASE
# The routed wires are extracted with the platform's rules (ASAP7 has one set, so both corners read the same SPEF),
# and timed at the slow and fast corners together.
proc extract_and_time {label} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/reports/13_eco_$label.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/13_eco_$label.spef
  }
  puts "ECO $label:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_and_time before

# REPAIR
# ECO_REPAIR chooses the repair on the routed database, always under the barred-cell list:
#   vt (the default) repairs setup by Vt swaps only. ASAP7's L, R and SL cells of one function share their layout and
#     pins, so the routed wires stay valid and no cell moves; the script stops if a swap changed a cell's size or
#     pins, or added or removed a cell. Hold is timed but not repaired.
#   full repairs setup and then hold with every move, legalizes the new and resized cells, takes the wires off their
#     nets and routes them again. Run base_route_04 found this path broken: the incremental global route, started on
#     a database read from disk, rewrote the guides of nets it had not routed (16,753 pins outside their guides), and
#     the detailed router then stopped with a segmentation fault in its first pass.
#   0 writes the routed database through unchanged.
set mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "vt"}]
if {$mode ni {0 vt full}} {
  error "ECO_REPAIR is 0, vt or full, not $mode"
}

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

if {$mode eq "vt"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  set_dont_use_cells
  # A swap marks the cell's nets dirty for the global router, which stops with a segmentation fault in addDirtyNet
  # unless an incremental route has been started. It is started, and never ended, so no net is routed again and
  # the guides stay as the detailed route left them.
  source $::env(PROJECT_ROOT)/flow/route_layers.tcl
  set_global_route_layers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_size_down -skip_buffer_removal -skip_last_gasp -max_passes 5
  reset_dont_use
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "ECO: the Vt repair added cell $name"
    }
    lassign [dict get $before $name] master location orient
    dict unset before $name
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "ECO: the Vt repair moved $name"
    }
    set new [$inst getMaster]
    if {$new eq $master} continue
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
      error "ECO: $name went from [$master getName] to [$new getName], of another size"
    }
    foreach mterm [$master getMTerms] {
      set other [$new findMTerm [$mterm getName]]
      if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
        error "ECO: $name went from [$master getName] to [$new getName], whose pin [$mterm getName] differs"
      }
    }
    incr swapped
  }
  if {[dict size $before]} {
    error "ECO: the Vt repair removed [dict size $before] cells, first [lindex [dict keys $before] 0]"
  }
  puts "ECO: $swapped cells swapped to another Vt, each with the same size and pin shapes; no wire changed"
  extract_and_time after
}

if {$mode eq "full"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set_dont_use_cells
  source $::env(PROJECT_ROOT)/flow/route_layers.tcl
  set_global_route_layers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes 5
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 2 -max_buffer_percent 5
  set_case_analysis 0 [get_ports scan_en]
  reset_dont_use

  # Only new and resized cells may move.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
      if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  check_placement -verbose

  # The wires of every net on a changed cell are taken out, so that the router lays them again.
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
  # The incremental route is FastRoute's, as started above: with -use_cugr the end of an incremental route on a
  # database read from disk stopped with a segmentation fault in CUGR::updateDbCongestion (run base_route_04).
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 -output_drc $build/reports/13_eco_drc.rpt
  extract_and_time after
}

write_stage 13_eco
