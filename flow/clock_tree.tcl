# TREE SETTINGS
set ::clock_buffer BUFx12f_ASAP7_75t_SL
set ::clock_gate_cell ICGx4_ASAP7_75t_SL
set ::clock_leaf_fanout 20              ;# register clock pins a leaf buffer
set ::clock_leaf_span 30                ;# um, half-perimeter of a leaf's pins
set ::clock_mid_fanout 8
set ::clock_mid_span 50
set ::clock_head_span 60
set ::clock_tap_fanout 6
set ::clock_tap_span 90
set ::clock_feed_segment 60             ;# um of trunk wire between repeaters
set ::clock_buffer_count 0
set ::clock_trim_slew 45                ;# ps at the slow corner, largest output slew a trimmed size may give

# Each macro clock pin and the input pins that it samples, by master.
set ::macro_clock_inputs {
  fakeram7_256x256   {clk  {ce_in we_in addr_in* wd_in*}}
  fakeregfile_128x64 {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*}}
}
set ::macro_clock_lead_window {30 50}
# The tree stages move a macro clock buffer to another feed when its lead at the fast corner lies outside this narrower
# window, so that routing leaves the lead inside design review R10's: from the repaired tree (placement parasitics) to
# the extracted final database of run base_route_10 the ten leads moved by -7.1 to +5.3 ps, and the lead of data bank 3
# fell from 34.8 to 27.7 ps.
set ::macro_clock_aim_window {38 42}

# GEOMETRY
# The macro row as placed: its height, and its columns from west to east. Macros that overlap in x (the stacked tag
# RAMs) form one column.
proc macro_row {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {![llength $boxes]} {
    error "no macro in the block"
  }
  set low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set columns {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box x_min x_max
    if {[llength $columns] && $x_min < [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $x_max)}]
    } else {
      lappend columns [list $x_min $x_max]
    }
  }
  return [dict create low $low high $high middle [expr {($low + $high) / 2.0}] columns $columns]
}

proc clock_side {row y} {
  return [expr {$y >= [dict get $row middle] ? "north" : "south"}]
}

# The macro column that x lies in, with each gap between columns split at its middle.
proc clock_column {row x} {
  set columns [dict get $row columns]
  set column 0
  for {set index 1} {$index < [llength $columns]} {incr index} {
    set boundary [expr {([lindex $columns [expr {$index - 1}] 1] + [lindex $columns $index 0]) / 2.0}]
    if {$x >= $boundary} {
      set column $index
    }
  }
  return $column
}

# A register's region: its macro column and its band (south, north, or middle for the cells beside the row).
proc clock_region {row x y} {
  if {$y < [dict get $row low]} {
    set band south
  } elseif {$y > [dict get $row high]} {
    set band north
  } else {
    set band middle
  }
  return "[clock_column $row $x] $band"
}

# Where the trunk divides between the two bands: at mid-height of the row, in the cell rows beside it that lie nearest
# to the clock pin, so that both feeds are equally long.
proc trunk_split_point {row pin_x} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set best {}
  foreach cell_row [$block getRows] {
    set box [$cell_row getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    if {$y <= [dict get $row low] || $y >= [dict get $row high]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {![llength $best] || abs($x - $pin_x) < abs([lindex $best 0] - $pin_x)} {
      set best [list $x [dict get $row middle]]
    }
  }
  if {![llength $best]} {
    error "no cell row beside the macro row for the trunk split"
  }
  return $best
}

# CLUSTERS
# Points are {x y pin} in microns. A set is cut in two along its longer side, in proportion to the clusters that each
# half will hold, until every cluster has at most count points within a half-perimeter of span.
proc cluster_points {points count span} {
  set size [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$size <= 1 || ($size <= $count && $width + $height <= $span)} {
    return [list $points]
  }
  set parts [expr {max(2, int(ceil(double($size) / $count)))}]
  set cut [expr {max(1, min($size - 1, int(round($size * double($parts / 2) / $parts))))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [cluster_points [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
                 [cluster_points [lrange $sorted $cut end] $count $span]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# BUFFERS
# Inserts a tree buffer named clock_KIND_N that drives the given points' pins from their present net, at their
# centroid unless a location is given, and returns its input as a point. Its net is clock_KIND_N_out, since a netlist
# can't give a net and an instance one name.
proc add_clock_buffer {kind points {location {}}} {
  if {![llength $location]} {
    set location [centroid $points]
  }
  set name clock_${kind}_[incr ::clock_buffer_count]
  set inst [insert_buffer -buffer_cell $::clock_buffer -load_pins [lmap point $points {lindex $point 2}] \
    -location $location -buffer_name ${name}_ -net_name ${name}_]
  set db_inst [sta::sta_to_db_inst $inst]
  $db_inst rename $name
  set net [[$db_inst findITerm Y] getNet]
  $net rename ${name}_out
  $net setSigType CLOCK
  return [list {*}$location [sta::find_pin $name/A]]
}

proc add_clock_level {kind points count span} {
  set level {}
  foreach cluster [cluster_points $points $count $span] {
    lappend level [add_clock_buffer $kind $cluster]
  }
  return $level
}

proc pin_point {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set inst [$iterm getInst]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" &&
    ([string match SDF* [$master getName]] || [string match DFF* [$master getName]])}]
}

# The register clock pins on a net, leaving out clock gates when asked. Anything else there is not expected before the
# tree and stops the stage.
proc register_points {net {gates no}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$gates eq "skip" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    if {![is_register_clock $iterm]} {
      error "[$net getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is not a register clock"
    }
    lappend points [pin_point $iterm]
  }
  return $points
}

proc place_centre {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Leaves of at most 20 registers and mid buffers of at most eight leaves, built on each side of the row apart, so no
# leaf or mid net crosses the macros. Returns the mid buffers' inputs.
proc build_leaves {row points {prefix ""}} {
  set sides {}
  foreach point $points {
    dict lappend sides [clock_side $row [lindex $point 1]] $point
  }
  set mids {}
  dict for {side members} $sides {
    set leaves [add_clock_level ${prefix}leaf $members $::clock_leaf_fanout $::clock_leaf_span]
    lappend mids {*}[add_clock_level ${prefix}mid $leaves $::clock_mid_fanout $::clock_mid_span]
  }
  return $mids
}

# Repeaters on the way from a driver point to a load point, equally spaced along a path that runs first along y and
# then along x, or the other way round for order xy. The count is given, so that paths meant to match get the same
# number. Returns the first repeater's input.
proc add_feed {kind from to count {order yx}} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set step_x [expr {$to_x > $from_x ? 1 : -1}]
  set step_y [expr {$to_y > $from_y ? 1 : -1}]
  set first [expr {$order eq "yx" ? abs($to_y - $from_y) : abs($to_x - $from_x)}]
  set length [expr {abs($to_y - $from_y) + abs($to_x - $from_x)}]
  set load $to
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($count + 1.0)}]
    if {$order eq "yx"} {
      set location [expr {$distance <= $first ? [list $from_x [expr {$from_y + $step_y * $distance}]] :
        [list [expr {$from_x + $step_x * ($distance - $first)}] $to_y]}]
    } else {
      set location [expr {$distance <= $first ? [list [expr {$from_x + $step_x * $distance}] $from_y] :
        [list $to_x [expr {$from_y + $step_y * ($distance - $first)}]]}]
    }
    set load [add_clock_buffer $kind [list $load] $location]
  }
  return $load
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# CORE_CLK TREE
# Every register is reached through the same stages: root, feeds and split, the band trunk, the branch of its macro
# column and band, a tap, its head (a clock gate, or a buffer for free registers), a mid buffer and a leaf buffer.
proc build_core_clock_tree {} {
  set block [ord::get_db_block]
  set row [macro_row]
  set root_net [$block findNet core_clk]
  puts "macro row [format %.2f [dict get $row low]] to [format %.2f [dict get $row high]] um,\
    [llength [dict get $row columns]] columns"

  # SINKS
  set free {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  foreach point [register_points $root_net skip] {
    dict lappend free [clock_region $row {*}[lrange $point 0 1]] $point
  }

  # HEADS OF THE FREE REGISTERS
  set heads {}
  dict for {region points} $free {
    foreach head [add_clock_level head [build_leaves $row $points] $::clock_mid_fanout $::clock_head_span] {
      lassign $head x y
      dict lappend heads "[clock_column $row $x] [clock_side $row $y]" $head
    }
  }
  puts "[dict size $free] regions of free registers"

  # CLOCK GATES AT THE HEAD OF THEIR GROUPS
  # A gate whose registers lie in several regions gets a copy of itself for each (split_clock_gate), and each copy
  # sits at the centre of its mid buffers, where it takes the place of a head buffer.
  set copies 0
  foreach gate $gates {
    foreach part [split_clock_gate $row $gate] {
      lassign $part copy registers
      set mids [build_leaves $row $registers]
      lassign [centroid $mids] x y
      place_centre $copy $x $y
      dict lappend heads "[clock_column $row $x] [clock_side $row $y]" [list $x $y [sta::find_pin [$copy getName]/CLK]]
      incr copies
    }
  }
  puts "[llength $gates] clock gates at the head of $copies register groups"

  # BRANCHES AT EACH MACRO COLUMN
  # Each band has one branch at each macro column, a buffer at the centre of the taps that it drives, each tap serving
  # at most six heads of that column and band.
  set nodes {north {} south {}}
  for {set column 0} {$column < [llength [dict get $row columns]]} {incr column} {
    foreach side {north south} {
      if {![dict exists $heads "$column $side"]} continue
      set taps [add_clock_level tap [dict get $heads "$column $side"] $::clock_tap_fanout $::clock_tap_span]
      dict lappend nodes $side [add_clock_buffer branch $taps]
    }
  }

  # BAND TRUNKS
  # A binary tree over each band's branches. Both bands get the same number of levels; a band that runs out of pairs
  # first takes single buffers.
  set levels 0
  while {[llength [dict get $nodes north]] > 1 || [llength [dict get $nodes south]] > 1} {
    foreach side {north south} {
      dict set nodes $side [add_clock_level trunk [dict get $nodes $side] 2 1e9]
    }
    incr levels
  }
  puts "band trunks of $levels levels over [llength [dict keys $heads]] branches"

  # SPLIT AND FEEDS
  set port [$block findBTerm core_clk]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.5}]]
  set split [trunk_split_point $row [lindex $pin 0]]
  set repeaters 0
  foreach side {north south} {
    set repeaters [expr {max($repeaters, int([manhattan $split [lindex [dict get $nodes $side] 0]] / \
      $::clock_feed_segment))}]
  }
  set feeds {}
  foreach side {north south} {
    lappend feeds [add_feed feed $split [lindex [dict get $nodes $side] 0] $repeaters]
  }
  set split_point [add_clock_buffer split $feeds $split]

  # ROOT
  # The root runs along the north band first and then down the cells beside the row, never over a macro.
  set root_feed [add_feed feed $pin $split_point [expr {int([manhattan $pin $split] / $::clock_feed_segment)}] xy]
  add_clock_buffer root [list $root_feed] $pin
  puts "core_clk tree: [format %.1f [lindex $split 0]] um split, $repeaters repeaters a feed,\
    $::clock_buffer_count buffers"
}

# Splits the registers of a clock gate by region (column and band), folding a part of fewer than eight registers into
# the nearest part on its side of the row. The largest part keeps the gate, and every other part gets a copy of it
# with the same enable and test enable, on a gated net of its own. Returns {gate registers} for each part. Equivalence
# proves clock gates as enables, so a copied gate leaves the registers' function as it was.
proc split_clock_gate {row gate} {
  set block [ord::get_db_block]
  set name [$gate getName]
  replace_cell $name $::clock_gate_cell
  set gated [[$gate findITerm GCLK] getNet]
  set parts {}
  foreach point [register_points $gated] {
    dict lappend parts [clock_region $row {*}[lrange $point 0 1]] $point
  }
  foreach region [dict keys $parts] {
    set members [dict get $parts $region]
    if {[llength $members] >= 8 || [dict size $parts] == 1} continue
    lassign [centroid $members] x y
    set nearest {}
    dict for {other others} $parts {
      if {$other eq $region || [clock_side $row [lindex [centroid $others] 1]] ne [clock_side $row $y]} continue
      set distance [manhattan [list $x $y] [centroid $others]]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
      }
    }
    if {![llength $nearest]} continue
    dict lappend parts [lindex $nearest 1] {*}$members
    dict unset parts $region
  }
  set ordered [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap region [dict keys $parts] {list $region [llength [dict get $parts $region]]}]]]
  set result [list [list $gate [dict get $parts [lindex $ordered 0]]]]
  set master [$gate getMaster]
  set clock_net [[$gate findITerm CLK] getNet]
  set index 0
  foreach {region size} [lrange $ordered 2 end] {
    set copy_name ${name}_part[incr index]
    set copy [odb::dbInst_create $block $master $copy_name]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block ${copy_name}_out]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point [dict get $parts $region] {
      set iterm [sta::sta_to_db_pin [lindex $point 2]]
      $iterm disconnect
      $iterm connect $net
    }
    lappend result [list $copy [dict get $parts $region]]
  }
  return $result
}

# RING_CLK TREE
# ring_clk keeps its own small tree: leaves and mids as in the core tree, one head, and a root at its pin.
proc build_ring_clock_tree {} {
  set block [ord::get_db_block]
  set row [macro_row]
  set head [add_clock_buffer ring_head [build_leaves $row [register_points [$block findNet ring_clk]] ring_]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
  set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.5}]]
  add_clock_buffer ring_root [list $head] $pin
}

# TRUNK RULE
# The nets from the root to the branches get twice the spacing on the layers that the tree may use, at the layer's
# minimum width. The kit's width tables (LEF58_WIDTHTABLE) allow only 0.024 or 0.120 um on M4 and M5 and 0.032 or
# 0.160 um on M6 and M7, and its M4 to M7 take only rectangles (LEF58_RECTONLY). Run base_route_07 gave these nets twice
# the width: 255 of its 394 router markers were Rect Only on M4 and M5, every one on a trunk, feed, split, root or
# branch net; sign-off's DRC of run base_route_06 counted width errors on M4 to M7 and bend errors on M4 and M5.
proc assign_trunk_rule {} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach layer {M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    lappend widths $layer [expr {double([$tech_layer getWidth]) / $dbu}]
    lappend spacings $layer [expr {2.0 * [$tech_layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(root|feed|split|trunk|branch)_} [$inst getName]]} continue
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
    incr count
  }
  puts "clock_trunk rule on $count trunk nets"
}

# ARRIVALS
# Register clock pins below a tree net, through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [sta::find_pin [$inst getName]/CLK]
      }
    }
  }
  return $sinks
}

proc mean_rise_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The spread of core_clk arrivals over its registers in each corner of the session.
proc report_clock_spread {scenes} {
  set sinks [clock_sinks [[ord::get_db_block] findNet core_clk]]
  foreach scene $scenes {
    set arrivals [lmap pin $sinks {scene_rise_arrival $pin $scene}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "core_clk at %s: %d registers, %.1f to %.1f ps, skew %.1f ps" $scene [llength $sinks] $low $high \
      [expr {$high - $low}]]
  }
}

# BALANCE
# Resizing a cell drops the placement parasitics of its nets. They are estimated again, net by net, before the timer
# is asked for anything, so that its incremental update sees them. Repair refuses parasitics patched this way
# (EST-0104), so each procedure that resizes ends with a full estimate.
proc resize_clock_cell {name cell} {
  replace_cell $name $cell
  foreach net [get_nets -quiet -of_objects [get_cells $name]] {
    est::estimate_parasitic_net $net
  }
}

# Each cell of a level, in turn, takes the size that brings the mean arrival at its registers nearest to the mean over
# all core_clk registers, among the sizes whose output slew stays within 45 ps. Cells are {instance sizes} pairs, so
# buffers and clock gates of one level are trimmed together.
proc trim_clock_level {label cells} {
  set block [ord::get_db_block]
  set target [mean_rise_arrival [clock_sinks [$block findNet core_clk]]]
  set worst_before 0.0
  set worst_after 0.0
  foreach entry $cells {
    lassign $entry inst sizes
    set name [$inst getName]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set sinks [clock_sinks [[$inst findITerm $output] getNet]]
    if {![llength $sinks]} continue
    set original [[$inst getMaster] getName]
    set best [list [expr {abs([mean_rise_arrival $sinks] - $target)}] $original]
    set worst_before [expr {max($worst_before, [lindex $best 0])}]
    foreach cell $sizes {
      if {$cell eq $original} continue
      resize_clock_cell $name $cell
      set error [expr {abs([mean_rise_arrival $sinks] - $target)}]
      if {[get_property [get_pins $name/$output] slew_max] <= $::clock_trim_slew && $error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    resize_clock_cell $name [lindex $best 1]
    set worst_after [expr {max($worst_after, [lindex $best 0])}]
  }
  estimate_parasitics -placement
  puts [format "trim %-10s %4d cells, target %.1f ps, worst mean off by %.1f ps before and %.1f ps after" $label \
    [llength $cells] $target $worst_before $worst_after]
}

# The number of tree cells between an instance and the core_clk port.
proc clock_depth {inst} {
  set depth 0
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set net [[$inst findITerm $input] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set above [$driver getInst]
    set net [[$above findITerm [expr {[string match ICG* [[$above getMaster] getName]] ? "CLK" : "A"}]] getNet]
    incr depth
  }
  return $depth
}

# The core_clk tree's cells below the split by depth, each with its sizes: a list of {depth {{instance sizes} ...}}.
proc clock_levels {buffer_sizes gate_sizes} {
  set levels {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^clock_(trunk|branch|tap|head|mid|leaf)_} $name]} {
      dict lappend levels [clock_depth $inst] [list $inst $buffer_sizes]
    } elseif {[string match ICG* $master]} {
      dict lappend levels [clock_depth $inst] [list $inst $gate_sizes]
    }
  }
  return [lsort -integer -index 0 -stride 2 $levels]
}

# MACRO CLOCK PINS
# The list of {instance clock_pin data_pin_patterns} for every macro clock pin in the block.
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::macro_clock_inputs $master]} continue
    dict for {clock patterns} [dict get $::macro_clock_inputs $master] {
      lappend found [list $inst $clock $patterns]
    }
  }
  if {[llength $found] != 10} {
    error "expected ten macro clock pins, found [llength $found]"
  }
  return $found
}

proc disconnect_macro_clocks {} {
  foreach entry [macro_clock_pins] {
    lassign $entry inst clock
    set iterm [$inst findITerm $clock]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
      error "[$inst getName]/$clock is not on core_clk before the tree"
    }
    $iterm disconnect
  }
  puts "disconnected [llength [macro_clock_pins]] macro clock pins from core_clk"
}

# Registers whose outputs reach the given macro input pins, with their clock pins. Another macro upstream is no
# launching register: its own clock pin is hung by the same procedure.
proc launching_clock_pins {inst patterns} {
  set name [$inst getName]
  set data {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $name/$pattern] {
      lappend data $pin
    }
  }
  if {![llength $data]} {
    error "$name has none of the pins $patterns"
  }
  set clock_pins {}
  foreach cell [get_fanin -to $data -startpoints_only -only_cells -flat] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      lappend clock_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    error "no register launches into $name"
  }
  return $clock_pins
}

# The lead of a macro clock pin: the mean arrival at its launching registers minus the pin's own, from the late
# arrivals of a session with one corner loaded.
proc macro_clock_lead {inst clock patterns} {
  set launch [mean_rise_arrival [launching_clock_pins $inst $patterns]]
  set own [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
  return [expr {$launch - $own}]
}

# The late rise arrival at a pin in one corner of a session that holds several.
proc scene_rise_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text match arrival]} {
    error "no rise arrival at [get_full_name $pin] in $scene: $text"
  }
  return $arrival
}

proc mean_scene_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [scene_rise_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Every net of the core_clk tree that no clock gate drives, directly or through buffers: the nets a macro clock may
# be taken from without changing its function.
proc ungated_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clock_macro_* [[$driver getInst] getName]]} continue
    set ungated 1
    set above $net
    while {$above ne "NULL"} {
      set source [$above getFirstOutput]
      if {$source eq "NULL"} {
        set ungated [expr {[llength [$above getBTerms]] && [[lindex [$above getBTerms] 0] getName] eq "core_clk"}]
        break
      }
      if {![string match BUF* [[[$source getInst] getMaster] getName]]} {
        set ungated 0
        break
      }
      set above [[[$source getInst] findITerm A] getNet]
    }
    if {$ungated} {
      lappend nets $net
    }
  }
  return $nets
}

# The placeable point nearest to a macro pin: the edge of the band above or below the row, or the cells beside it.
proc macro_buffer_location {row iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set choices [list [list $x [expr {[dict get $row high] + 1.0}]] [list $x [expr {[dict get $row low] - 1.0}]]]
  lappend choices [trunk_split_point $row $x]
  lset choices end 1 $y
  set best {}
  foreach choice $choices {
    set distance [manhattan [list $x $y] $choice]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $choice]
    }
  }
  return [lindex $best 1]
}

proc iterm_distance {iterm x y} {
  lassign [$iterm getAvgXY] ok ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# The fast corner's mean arrival at the registers that launch into a macro clock pin (INSTANCE/PIN), and the pin's
# lead over it.
proc fast_launch_arrival {pin} {
  if {![dict exists $::macro_launch_pins $pin]} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set patterns [dict get $::macro_clock_inputs [[$inst getMaster] getName] [file tail $pin]]
    dict set ::macro_launch_pins $pin [launching_clock_pins $inst $patterns]
  }
  return [mean_scene_arrival [dict get $::macro_launch_pins $pin] fast]
}

proc fast_macro_clock_lead {pin} {
  return [expr {[fast_launch_arrival $pin] - [scene_rise_arrival [get_pins $pin] fast]}]
}
set ::macro_launch_pins {}

# Each macro clock pin gets a buffer of its own beside it, fed from the ungated core_clk net whose arrival gives a lead
# of 30 to 50 ps over the mean arrival at its launching registers at the fast corner (design review R10). Most of those
# registers sit behind clock gates, which a macro clock can't share, so the feed is chosen by arrival rather than taken
# from their own leaves. The session must hold the fast corner as scene fast.
proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  set row [macro_row]
  set index 0
  foreach entry [macro_clock_pins] {
    lassign $entry inst clock patterns
    set iterm [$inst findITerm $clock]
    set name clock_macro_[incr index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
    place_centre $buffer {*}[macro_buffer_location $row $iterm]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    dict set ::macro_clock_buffers [$inst getName]/$clock $buffer
  }
  dict for {pin buffer} $::macro_clock_buffers {
    [$buffer findITerm A] connect [choose_macro_feed $pin $buffer 0.0]
  }
  estimate_parasitics -placement
}
set ::macro_clock_buffers {}

# The macro clock buffers of a database read anew, by the macro pin that each drives.
proc find_macro_clock_buffers {} {
  set ::macro_clock_buffers {}
  foreach entry [macro_clock_pins] {
    lassign $entry inst clock
    set driver [[[$inst findITerm $clock] getNet] getFirstOutput]
    if {![string match clock_macro_* [[$driver getInst] getName]]} {
      error "[$inst getName]/$clock is not driven by a macro clock buffer"
    }
    dict set ::macro_clock_buffers [$inst getName]/$clock [$driver getInst]
  }
}

# The lead that feeding a macro clock buffer from a net would give, reckoning 0.3 ps a micron of wire from the net to
# the buffer and 12 ps for the buffer at the fast corner.
proc estimated_macro_lead {launch buffer net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$buffer findITerm A] getAvgXY] ok bx by
  set driver [$net getFirstOutput]
  set arrival [scene_rise_arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast]
  set nearest 1e12
  foreach other [$net getITerms] {
    if {[$other getInst] eq $buffer} continue
    set nearest [expr {min($nearest, [iterm_distance $other $bx $by])}]
  }
  set nearest_um [expr {$nearest / double($dbu)}]
  return [list [expr {$launch - $arrival - 0.3 * $nearest_um - 12.0}] $nearest_um]
}

# The ungated net within 80 um of a macro clock buffer whose estimated lead, corrected by bias, is nearest the
# window's centre, other than the net to exclude.
proc choose_macro_feed {pin buffer bias {exclude NULL}} {
  lassign $::macro_clock_lead_window lead_min lead_max
  set target [expr {($lead_min + $lead_max) / 2.0}]
  set launch [fast_launch_arrival $pin]
  set best {}
  foreach net [ungated_tree_nets] {
    if {$net eq $exclude} continue
    lassign [estimated_macro_lead $launch $buffer $net] lead distance
    if {$distance > 80} continue
    set score [expr {abs($lead + $bias - $target) + 0.05 * $distance}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net]
    }
  }
  if {![llength $best]} {
    error "$pin: no ungated core_clk net within 80 um"
  }
  return [lindex $best 1]
}

# Sizes each macro clock buffer for the lead nearest the window's centre, among the sizes that keep the pin's slew
# within 45 ps, and moves a buffer whose best size leaves it outside the aim window to another feed. Up to rounds rounds;
# the last one only sizes.
proc trim_macro_clocks {{rounds 4}} {
  lassign $::macro_clock_lead_window window_min window_max
  set target [expr {($window_min + $window_max) / 2.0}]
  lassign $::macro_clock_aim_window lead_min lead_max
  set cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL}
  if {![dict size $::macro_clock_buffers]} {
    find_macro_clock_buffers
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved 0
    dict for {pin buffer} $::macro_clock_buffers {
      set name [$buffer getName]
      set best {}
      foreach cell $cells {
        resize_clock_cell $name $cell
        set lead [fast_macro_clock_lead $pin]
        if {[get_property [get_pins $pin] slew_max] > $::clock_trim_slew} continue
        if {![llength $best] || abs($lead - $target) < abs([lindex $best 1] - $target)} {
          set best [list $cell $lead]
        }
      }
      if {![llength $best]} {
        error "$pin: every size of its buffer gives a slew over $::clock_trim_slew ps"
      }
      resize_clock_cell $name [lindex $best 0]
      set lead [lindex $best 1]
      if {$round < $rounds && ($lead < $lead_min || $lead > $lead_max)} {
        set input [$buffer findITerm A]
        set old [$input getNet]
        set bias [expr {$lead - [lindex [estimated_macro_lead [fast_launch_arrival $pin] $buffer $old] 0]}]
        set new [choose_macro_feed $pin $buffer $bias $old]
        $input disconnect
        $input connect $new
        foreach net [list $old $new] {
          est::estimate_parasitic_net [get_nets [$net getName]]
        }
        incr moved
      }
    }
    if {!$moved} break
  }
  estimate_parasitics -placement
  dict for {pin buffer} $::macro_clock_buffers {
    puts [format "macro clock %-40s from %-20s through %-20s fast lead %6.1f ps" $pin \
      [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] [fast_macro_clock_lead $pin]]
  }
}
