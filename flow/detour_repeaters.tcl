# REPEATERS ON DETOURS
# The global route stage's repairs build their buffer trees on the global routes. Where CUGR has taken a net round a
# crowded patch of one band through the other band, or down a pin channel between the macros, the repair puts its
# buffers along that detour, and the incremental route then has to follow them: in the first base build of RTL ebf387c
# (run base_route_15) net6608 had its driver and all five sinks in the north band, 112 um apart, and two buffers 108 um
# away in the south band, and its routed wires ran down a channel and back up again on the failing path.
#
# A repeater (a buffer or inverter with one input and one output) serves the pins that its tree reaches: the first
# driver that is not a repeater, upstream, and every sink that is not a repeater, downstream. Placed well, it lies
# inside the box that bounds those pins. detour_repeaters lists each signal repeater that lies more than a limit
# (GRT_DETOUR_LIMIT, 10 um) outside that box, with the point of the box nearest to it; return_detour_repeaters moves
# each so listed to that point. Clock-tree cells, cells held with dont_touch and repeaters on a port's net are left
# where they are. The moved cells are legalized and their nets routed again by the incremental route that the caller
# has open.

proc detour_limit {} {
  return [expr {[info exists ::env(GRT_DETOUR_LIMIT)] ? $::env(GRT_DETOUR_LIMIT) : 10.0}]
}

# The single signal input and output pins of a buffer or inverter, or {} for any other cell.
proc repeater_pins {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return {}
  }
  set in {}
  set out {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    switch [$iterm getIoType] {
      INPUT { lappend in $iterm }
      OUTPUT { lappend out $iterm }
    }
  }
  if {[llength $in] != 1 || [llength $out] != 1} {
    return {}
  }
  return [list [lindex $in 0] [lindex $out 0]]
}

proc term_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_add {box point} {
  lassign $point x y
  if {$box eq {}} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc box_union {a b} {
  if {$a eq {}} { return $b }
  if {$b eq {}} { return $a }
  lassign $b x0 y0 x1 y1
  return [box_add [box_add $a [list $x0 $y0]] [list $x1 $y1]]
}

# Point of the first driver upstream of a repeater that is not itself a repeater, or {} if none is found.
proc detour_root {inst depth} {
  upvar #0 detour_pins pins detour_roots roots
  set name [$inst getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set roots($name) {}
  if {$depth > 200} {
    return {}
  }
  set net [[lindex $pins($name) 0] getNet]
  set point {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set point [bterm_point $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    if {[info exists pins([$driver getName])]} {
      set point [detour_root $driver [expr {$depth + 1}]]
    } else {
      set point [term_point $iterm]
    }
  }
  set roots($name) $point
  return $point
}

# Box of the sinks downstream of a repeater that are not themselves repeaters.
proc detour_leaves {inst depth} {
  upvar #0 detour_pins pins detour_leaf_boxes leaves
  set name [$inst getName]
  if {[info exists leaves($name)]} {
    return $leaves($name)
  }
  set leaves($name) {}
  if {$depth > 200} {
    return {}
  }
  set net [[lindex $pins($name) 1] getNet]
  set box {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set box [box_add $box [bterm_point $bterm]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set sink [$iterm getInst]
    if {[info exists pins([$sink getName])]} {
      set box [box_union $box [detour_leaves $sink [expr {$depth + 1}]]]
    } else {
      set box [box_add $box [term_point $iterm]]
    }
  }
  set leaves($name) $box
  return $box
}

# Each repeater more than the limit outside the box of its tree's pins, as {name distance_um x y}, where x and y (in
# database units) are the point of the box nearest to the repeater's centre.
proc detour_repeaters {} {
  upvar #0 detour_pins pins detour_roots roots detour_leaf_boxes leaves
  array unset pins
  array unset roots
  array unset leaves
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set found [repeater_pins $inst]
    if {$found eq {}} continue
    set port_net 0
    foreach iterm $found {
      if {[llength [[$iterm getNet] getBTerms]]} {
        set port_net 1
      }
    }
    if {!$port_net} {
      set pins([$inst getName]) $found
    }
  }
  set limit [expr {[detour_limit] * $dbu}]
  set found {}
  foreach name [array names pins] {
    set inst [$block findInst $name]
    set root [detour_root $inst 0]
    set leaf_box [detour_leaves $inst 0]
    if {$root eq {} || $leaf_box eq {}} continue
    lassign [box_add $leaf_box $root] x0 y0 x1 y1
    lassign [term_point [lindex $pins($name) 0]] x y
    set nx [expr {min(max($x, $x0), $x1)}]
    set ny [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $limit} {
      lappend found [list $name [format %.1f [expr {double($distance) / $dbu}]] $nx $ny]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

# Moves every repeater that detour_repeaters lists to its point, and says how many and which. Called with an
# incremental global route open, so that the moved cells' nets are routed again.
proc return_detour_repeaters {label} {
  set block [ord::get_db_block]
  set found [detour_repeaters]
  foreach item $found {
    lassign $item name distance x y
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [$inst getLocation] lx ly
    # The cell's centre goes to the point; the legalizer then takes it to a free site.
    $inst setLocation [expr {$lx + $x - ([$box xMin] + [$box xMax]) / 2}] [expr {$ly + $y - ([$box yMin] + [$box yMax]) / 2}]
  }
  set names {}
  foreach item [lrange $found 0 9] {
    lappend names "[lindex $item 0] [lindex $item 1] um"
  }
  puts "$label: [llength $found] repeaters more than [detour_limit] um outside their tree's pins moved back: $names"
  return [llength $found]
}
