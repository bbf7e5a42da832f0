# Usage: CHECK_DATABASE=build/base/8_detail_place.odb CHECK_OUTLINE=build/base/reports/outline.txt openroad -no_init -exit scripts/check_floorplan.tcl
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  if {[llength $failures] <= 50} {
    puts "FAIL $message"
  }
}
proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

# UTILIZATION
# Standard-cell area over core area less macro area. The starting utilization is that of the build's floorplan report
# (CHECK_OUTLINE, reports/outline.txt of the floorplan stage: scan cell area over core area less macro area), 50% for
# base in its derived outline and higher for masq in the base's outline; placement, tree and repairs may add up to 12
# points to it, and the utilization stays at 45% or more.
if {![info exists ::env(CHECK_OUTLINE)] || ![file exists $::env(CHECK_OUTLINE)]} {
  puts "FAIL no floorplan report (CHECK_OUTLINE) to take the starting utilization from"
  exit 1
}
set outline_fields [dict create]
set channel [open $::env(CHECK_OUTLINE)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(-?[0-9.]+)$} [string trim $line] -> key value]} {
    puts "FAIL unparsed line in $::env(CHECK_OUTLINE): $line"
    exit 1
  }
  dict set outline_fields $key $value
}
close $channel
foreach key {scan_cell_area_um2 macro_area_um2 core_area_um2} {
  if {![dict exists $outline_fields $key]} {
    puts "FAIL $::env(CHECK_OUTLINE) has no $key"
    exit 1
  }
}
set start [expr {100.0 * [dict get $outline_fields scan_cell_area_um2] \
  / ([dict get $outline_fields core_area_um2] - [dict get $outline_fields macro_area_um2])}]
set ceiling [expr {$start + 12.0}]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2), %.1f%% at the floorplan" \
  $utilization $cell_area $core_area $macro_area $start]
if {$utilization < 45.0 || $utilization > $ceiling} {
  fail [format "utilization %.1f%% is outside 45%% to %.1f%% (12 points over the start)" $utilization $ceiling]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.1} {
  fail [format "core aspect %.2f is not 1.6" $aspect]
}

# MACRO ROW
proc by_index {master_name key} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "(?:${key})\\D*(\\d+)" [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set banks [by_index fakeram7_256x256 bank]
set tag_rams [by_index fakeregfile_128x64 way|tag_ram]
if {[llength $banks] != 6 || [llength $tag_rams] != 2} {
  fail "found [llength $banks] data banks and [llength $tag_rams] tag RAMs, not 6 and 2"
}
set previous_x -1
foreach bank $banks orientation {MY R0 MY R0 MY R0} {
  if {$bank eq ""} break
  if {[$bank getOrient] ne $orientation} {
    fail "[$bank getName] is [$bank getOrient], not $orientation"
  }
  set x [[$bank getBBox] xMin]
  if {$x <= $previous_x} {
    fail "[$bank getName] is not east of the bank before it"
  }
  set previous_x $x
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$bank getName] is [$bank getPlacementStatus], not fixed"
  }
}
set row_top [[lindex $banks 0] getBBox]
set row_bottom [$row_top yMin]
set row_top [$row_top yMax]
foreach tag_ram $tag_rams {
  if {[$tag_ram getOrient] ne "MY"} {
    fail "[$tag_ram getName] is [$tag_ram getOrient], not MY"
  }
  if {[[$tag_ram getBBox] xMin] < [[[lindex $banks end] getBBox] xMax]} {
    fail "[$tag_ram getName] is not east of the last bank"
  }
}

# KEEP-OUTS
# Each facing pair (B0|B1, B2|B3, B4|B5) has a hard blockage over its channel, and no cell sits in one.
set channels {}
foreach {west east} $banks {
  if {$east eq ""} break
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $row_bottom && [$box yMax] >= $row_top} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard blockage over the channel between [$west getName] and [$east getName]"
  }
  lappend channels [list $left $right]
}
# Global placement ignores the blockages and legalization moves cells out, so CI's check at global placement
# (CHECK_LEGAL=0) leaves the cells in the channels to the check of the placed stage and says so.
set check_legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
if {!$check_legal} {
  puts "SKIPPED cells in pin channels and in the read chain funnel: the database is not legalized (CHECK_LEGAL=0)"
}
set placed_cells [$block getInsts]
if {!$check_legal} {
  set placed_cells {}
}
foreach inst $placed_cells {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left right
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $row_bottom && [$box yMin] < $row_top} {
      fail "[$inst getName] is placed in a pin channel"
    }
  }
}

# READ CHAIN FUNNEL
# A hard blockage covers the band under the south mouth of the channel between B2 and B3, from the halo on each side
# down 4.32 um, and no cell sits in it.
lassign [lindex $channels 1] left right
if {[llength $channels] != 3} {
  error "the read chain funnel check needs three channels, found [llength $channels]"
}
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set depth [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
set funnel {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $left - $halo && [$box xMax] >= $right + $halo \
      && [$box yMin] <= $row_bottom - $depth && [$box yMax] >= $row_bottom} {
    set funnel $box
  }
}
if {$funnel eq ""} {
  fail "no hard blockage under the south mouth of the channel between B2 and B3"
} else {
  foreach inst $placed_cells {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$funnel xMin] && [$box xMin] < [$funnel xMax] && [$box yMax] > [$funnel yMin] \
        && [$box yMin] < [$funnel yMax]} {
      fail "[$inst getName] is placed in the read chain funnel"
    }
  }
}

# PINS
# Edge and band for each interface, and the layers each edge may use.
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set rules {
  net_rx_*     west  north
  net_tx_*     west  south
  svc_tx_*     east  north
  svc_rx_*     east  south
  ring_*       north any
  scan_*       north any
  core_clk     north any
  ring_clk     north any
  core_rst_n   north any
  ring_rst_n   north any
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  set matched 0
  foreach {pattern side band} $rules {
    if {![string match $pattern $name]} continue
    set matched 1
    set actual [pin_side $bterm]
    if {$actual ne $side} {
      fail "port $name is on the $actual edge, not $side"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$band eq "north" && [$box yMin] < $row_top} {
      fail "port $name is below the north band"
    }
    if {$band eq "south" && [$box yMax] > $row_bottom} {
      fail "port $name is above the south band"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set allowed [expr {$side eq "north" ? {M5 M7} : {M4 M6}}]
    if {$layer ni $allowed} {
      fail "port $name is on $layer, not one of $allowed"
    }
    incr pins_checked
    break
  }
  if {!$matched} {
    fail "port $name belongs to no interface"
  }
}
puts "pins checked: $pins_checked"

# ROUTING LAYERS
# Signals end at M7; M8 and M9 carry only the supply straps.
set tech [ord::get_db_tech]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$max_layer ne "M7"} {
  fail "signal routing ends at $max_layer, not M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
    break
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  set top_layers {}
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set top_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $top_layers $layer]} {
      fail "$net has no straps on $layer"
    }
  }
}

# Port behind an input pin, through buffers and clock gates (CLK or A side).
proc source_port {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# SCAN
# Every register but the synchronizer stages is a scan flop, each chain runs from scan_in to scan_out on one clock,
# and chain 15 is the ring_clk chain.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && ![regexp {\.(sync_meta|sync_out|reset_meta|reset_out)} [$inst getName]]} {
    fail "register [$inst getName] ($master) is not a scan flop"
  }
}
puts "scan flops: $scan_flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}

# Follows a chain from scan_in through SI and QN, across any buffers that repair put on the way.
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$pin eq "SI"} { lappend found [list flop $inst] }
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found [list net [$out getNet]] }
      }
    }
  }
  return $found
}
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} continue
    foreach step [next_flops $net] {
      lassign $step kind object
      if {$kind eq "net"} {
        lappend frontier $object
      } else {
        incr length
        dict set clocks [source_port [$object findITerm CLK]] 1
        lappend frontier [[$object findITerm QN] getNet]
      }
    }
    if {$length > 100000} break
  }
  set expected [expr {$index == 15 ? "ring_clk" : "core_clk"}]
  if {$length == 0} {
    fail "scan chain $index has no flops"
  } elseif {[dict keys $clocks] ne [list $expected]} {
    fail "scan chain $index is clocked by [dict keys $clocks], not $expected only"
  }
  incr chained $length
}
puts "scan flops on chains: $chained"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: passed $database"
