source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 5_pdn
read_constraints func
set_parasitics
# Signals route on M2 to M7, the clock from M4; M8 and M9 are left to the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# MACRO LEGALITY
# Every macro is fixed, inside the core, on the manufacturing grid and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# GLOBAL PLACEMENT
# Scan chains are not stitched yet, so the placer sees only functional nets. The timing-driven mode keeps the
# placer's own repair, so the barred cells are set aside for it too.
set_dont_use_cells
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.65}]

# CHANNEL MOUTHS
# MOUTH_DENSITY=d caps the cell density at d in the band above each pin channel, MOUTH_WIDTH um (30) wide about the
# channel's centre and MOUTH_HEIGHT um (12) tall, where the banks' write buses turn down into the channel across the
# band's horizontal wires, during the global placement only. Off by default; run base_route_03 found the detailed
# router's last markers there.
if {[info exists ::env(MOUTH_DENSITY)]} {
  set dbu [$block getDbUnitsPerMicron]
  set mouth_width [expr {[info exists ::env(MOUTH_WIDTH)] ? $::env(MOUTH_WIDTH) : 30.0}]
  set mouth_height [expr {[info exists ::env(MOUTH_HEIGHT)] ? $::env(MOUTH_HEIGHT) : 12.0}]
  set mouths 0
  set mouth_blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$box dy] < [$box dx]} continue
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {round($mouth_width * $dbu / 2)}]
    set mouth [odb::dbBlockage_create $block [expr {$middle - $half}] [$box yMax] [expr {$middle + $half}] \
      [expr {[$box yMax] + round($mouth_height * $dbu)}]]
    $mouth setMaxDensity [expr {100.0 * $::env(MOUTH_DENSITY)}]
    lappend mouth_blockages $mouth
    incr mouths
  }
  if {!$mouths} {
    error "MOUTH_DENSITY: no channel blockage found"
  }
  puts "MOUTH_DENSITY: $mouths channel mouths capped at $::env(MOUTH_DENSITY)"
}

# UNDER THE READ CHAIN FUNNEL
# FUNNEL_DENSITY=d caps the cell density at d in the band below the read chain funnel, 6.48 um deep and 6.3 um wider
# than the funnel on each side, during the global placement only. With the funnel alone the link cells gathered just
# below it, at 15.2 signal pins per um2 in the 4 um under it (run base_route_10's detailed placement, 13.1 before).
if {[info exists ::env(FUNNEL_DENSITY)]} {
  set dbu [$block getDbUnitsPerMicron]
  set row_bottom [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] yMin}]] 0]
  set funnel {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [[$blockage getBBox] yMax] == $row_bottom} {
      set funnel [$blockage getBBox]
    }
  }
  if {$funnel eq ""} {
    error "FUNNEL_DENSITY: no funnel blockage under the row"
  }
  set spread [expr {round(6.3 * $dbu)}]
  set cap [odb::dbBlockage_create $block [expr {[$funnel xMin] - $spread}] [expr {[$funnel yMin] - round(6.48 * $dbu)}] \
    [expr {[$funnel xMax] + $spread}] [$funnel yMin]]
  $cap setMaxDensity [expr {100.0 * $::env(FUNNEL_DENSITY)}]
  lappend mouth_blockages $cap
  puts "FUNNEL_DENSITY: band under the funnel capped at $::env(FUNNEL_DENSITY)"
}
# BOX UNDER THE MIDDLE MOUTH
# MOUTH_BOX="x0 y0 x1 y1" (um) names the band under the south mouth of the middle channel, the funnel's sides and the
# rows below it, where the masq revision's detailed routes left their markers (runs masq_route_04 to masq_route_06:
# x 98 to 122 um, y 24 to 35 um). MOUTH_BOX_DENSITY=d caps the cell density there at d during the global placement
# only, so that fewer pins compete on M2 to M4 with the read data leaving the mouth and the read chain's links.
if {[info exists ::env(MOUTH_BOX)] && [llength $::env(MOUTH_BOX)] != 4} {
  error "MOUTH_BOX: four numbers x0 y0 x1 y1 in um, not '$::env(MOUTH_BOX)'"
}
if {[info exists ::env(MOUTH_BOX_DENSITY)]} {
  if {![info exists ::env(MOUTH_BOX)]} {
    error "MOUTH_BOX_DENSITY is set without MOUTH_BOX"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(MOUTH_BOX) {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set cap [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $cap setMaxDensity [expr {100.0 * $::env(MOUTH_BOX_DENSITY)}]
  lappend mouth_blockages $cap
  puts "MOUTH_BOX_DENSITY: $::env(MOUTH_BOX) um capped at $::env(MOUTH_BOX_DENSITY)"
}
global_placement -density $density -timing_driven -routability_driven
# The caps only guide the global placement: the legalizer's check counts the tap cells under a partial blockage as
# out of their rows (DPL-0004), so they are taken away again.
if {[info exists mouth_blockages]} {
  foreach mouth $mouth_blockages {
    odb::dbBlockage_destroy $mouth
  }
}

# STAGE COLUMNS
# STAGE_COLUMNS=1 gathers each 256-bit stage of both paths into a column at the median x that the placer gave it,
# with its bytes stacked up the band in the order of the data pins, byte 0 lowest, so that the rotators' byte shifts
# run up and down. The flow leaves them out: in every form tried the columns raised the wire overflow, from 97,021 to
# 167,755 at best, because the flops of a packed column push the logic that joins them out beside it, and columns at
# set places along a band separate stages that the placer joins on shared buses (runs/base_lever2_01.rst).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_bottom [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] yMin}]] 0]
set row_top [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] yMax}]] end]
set band_rows [dict create north {} south {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_top} {
    dict lappend band_rows north [list [$box yMin] $row]
  } elseif {[$box yMax] <= $row_bottom} {
    dict lappend band_rows south [list [$box yMin] $row]
  }
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
  }
}

# Sort key of a bit: its byte, with tlast and tuser between bytes 15 and 16 as on the pins. A bundle holds data in
# bits 0 to 255, tkeep in 256 to 287 and control above. The registers of one column are interleaved bit by bit, so
# that a bit's copies (skid and output entry, FIFO entries) sit side by side.
proc bit_key {layout index} {
  switch $layout {
    data { return [expr {$index / 8 * 16 + $index % 8}] }
    keep { return [expr {$index * 16 + 8}] }
    bundle {
      if {$index < 256} { return [expr {$index / 8 * 16 + $index % 8}] }
      if {$index < 288} { return [expr {($index - 256) * 16 + 8}] }
      return [expr {15 * 16 + 12}]
    }
  }
}

proc column_bits {patterns} {
  global registers
  set bits {}
  foreach entry $registers {
    lassign $entry name inst
    set order 0
    foreach {layout pattern} $patterns {
      if {[regexp "^${pattern}\\\[(\\d+)\\\]" $name -> index]} {
        lappend bits [list [expr {[bit_key $layout $index] * 16 + $order}] $inst]
        break
      }
      incr order
    }
  }
  if {![llength $bits]} {
    error "no register matches the column patterns $patterns"
  }
  return [lsort -integer -index 0 $bits]
}

# Fills the band's rows from the bottom with the bits in order, packed from left (dbu). Fixed flops with a free site
# between them made the placer diverge (GPL-0305), so a column has no gaps and its logic goes beside it.
proc place_column {band left bits} {
  global dbu band_rows occupied
  set rows {}
  foreach entry [lsort -integer -index 0 [dict get $band_rows $band]] {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $left + 5 * $dbu} { lappend rows $entry }
  }
  set right $left
  set count [llength $bits]
  set row_count [llength $rows]
  set cursor [dict create]
  for {set position 0} {$position < $count} {incr position} {
    set inst [lindex $bits $position 1]
    lassign [lindex $rows [expr {$position * $row_count / $count}]] y row
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    set at [expr {[dict exists $cursor $y] ? [dict get $cursor $y] : $left}]
    set at [expr {$row_x + int(ceil(double($at - $row_x) / $site_width)) * $site_width}]
    set blocked [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span start end
      if {$at < $end && $start < $at + $width} {
        set at [expr {$row_x + int(ceil(double($end - $row_x) / $site_width)) * $site_width}]
      }
    }
    if {$at + $width > [[$row getBBox] xMax]} {
      error "column at [expr {double($left) / $dbu}] um runs off its row at [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $at [expr {$at + $width}]]
    dict set cursor $y [expr {$at + $width}]
    set right [expr {max($right, $at + $width)}]
  }
  return $right
}

set fifo_entries {}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend fifo_entries data "u_restore_inserter\\.g_fifo_entry\\\[$entry\\\]\\.data"
}
set west_entries {}
for {set entry 0} {$entry < 4} {incr entry} {
  lappend west_entries bundle "u_restore_inserter\\.g_west_entry\\\[$entry\\\]\\.bundle"
}
set stages [list \
  north {bundle {u_strip_aligner\.u_input_skid\.output_data} bundle {u_strip_aligner\.u_input_skid\.skid_data}} \
  north {data {u_strip_aligner\.previous_data} keep {u_strip_aligner\.previous_keep}} \
  north {data {u_strip_aligner\.rotated_data_q} keep {u_strip_aligner\.rotated_keep_q}} \
  north {data {u_strip_aligner\.hash_first_data} keep {u_strip_aligner\.hash_first_keep}} \
  north {data {u_strip_aligner\.transit_data} keep {u_strip_aligner\.transit_keep}} \
  north {bundle {u_strip_aligner\.u_output_skid\.skid_data} bundle {u_strip_aligner\.u_output_skid\.output_data}} \
  south \
    {bundle {u_restore_inserter\.u_output_skid\.output_data} bundle {u_restore_inserter\.u_output_skid\.skid_data}} \
  south $west_entries \
  south \
    {data {u_restore_inserter\.header_beat} data {u_restore_inserter\.carry} data {u_restore_inserter\.payload_beat}} \
  south $fifo_entries \
  south {data {u_restore_lookup\.first_beat}} \
  south {bundle {u_restore_lookup\.u_input_skid\.skid_data} bundle {u_restore_lookup\.u_input_skid\.output_data}}]

# A column is as wide as its widest row of flops. Columns keep the placer's order along each band and are pushed
# apart where they would overlap, first east from the west edge and then back west from the east edge.
set columns {}
if {[info exists ::env(STAGE_COLUMNS)] && $::env(STAGE_COLUMNS)} {
  set plan [dict create north {} south {}]
  foreach {band patterns} $stages {
    set bits [column_bits $patterns]
    set xs [lsort -integer [lmap bit $bits {lindex [[lindex $bit 1] getLocation] 0}]]
    set widest [tcl::mathfunc::max {*}[lmap bit $bits {[[lindex $bit 1] getMaster] getWidth}]]
    set per_row [expr {int(ceil(double([llength $bits]) / [llength [dict get $band_rows $band]]))}]
    set width [expr {$per_row * $widest + 2 * $dbu}]
    dict lappend plan $band [list [expr {[lindex $xs [expr {[llength $xs] / 2}]] - $width / 2}] $width $bits $patterns]
  }
  dict for {band entries} $plan {
    set edge [$core xMin]
    set pushed {}
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry left width bits patterns
      set left [expr {max($left, $edge)}]
      lappend pushed [list $left $width $bits $patterns]
      set edge [expr {$left + $width}]
    }
    set edge [$core xMax]
    set entries {}
    foreach entry [lreverse $pushed] {
      lassign $entry left width bits patterns
      set left [expr {min($left, $edge - $width)}]
      set entries [linsert $entries 0 [list $left $width $bits $patterns]]
      set edge $left
    }
    foreach entry $entries {
      lassign $entry left width bits patterns
      set right [place_column $band $left $bits]
      lappend columns {*}$bits
      puts [format "column %-56s %5d flops, x %6.2f to %6.2f um" [lindex $patterns 1] [llength $bits] \
        [expr {double($left - [$core xMin]) / $dbu}] [expr {double($right - [$core xMin]) / $dbu}]]
    }
  }

  # SECOND PLACEMENT
  # The logic is placed again from where it stands, with the columns held, and the columns are then released. The
  # incremental mode would skip this, because every instance is already placed (GPL-0156).
  global_placement -skip_initial_place -density $density -routability_driven
  foreach bit $columns {
    [lindex $bit 1] setPlacementStatus PLACED
  }
}

# ANCHORED REGISTER GROUPS
# Holds the scan flops whose names match a pattern in a box (um), row by row in the order of the y the placer gave
# them. Once every group is held, the rest is placed again around them and the groups are released.
proc anchor_registers {label pattern x0 y0 x1 y1} {
  global block dbu density
  set anchored {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp $pattern [$inst getName]]} {
      lappend anchored $inst
    }
  }
  if {![llength $anchored]} {
    error "$label: no register matches $pattern"
  }
  set anchored [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} \
    $anchored]
  set count [llength $anchored]
  set columns [expr {max(1, int(sqrt($count * ($x1 - $x0) / ($y1 - $y0))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set index 0
  foreach inst $anchored {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    $inst setLocation [expr {int(($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu)}] \
      [expr {int(($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "%s: %d registers held in x %.2f to %.2f, y %.2f to %.2f um" $label $count $x0 $x1 $y0 $y1]
  lappend ::held {*}$anchored
}
set held {}

# STRIP STAGES EAST OF THE TAG RAMS
# STRIP_ANCHOR=1 holds the strip path's rotator output, previous-beat, hash and transit registers in the cells east
# of the tag RAMs, the only cell area at the macro row's height, so that the nets from the input stage in the north
# band's west end have boxes that take in the row and can run east on M6 over the banks (runs/base_groute_02.rst).
if {[info exists ::env(STRIP_ANCHOR)] && $::env(STRIP_ANCHOR)} {
  set tag_east [lindex [lsort -integer [lmap macro $macros {[$macro getBBox] xMax}]] end]
  anchor_registers STRIP_ANCHOR {^u_strip_aligner\.(rotated_|previous_|transit_|hash_first_)} \
    [expr {double($tag_east) / $dbu + 2.5}] [expr {double($row_bottom) / $dbu + 8.0}] \
    [expr {double([$core xMax]) / $dbu - 1.0}] [expr {double($row_top) / $dbu - 10.0}]
}

# EVENT COUNTERS AT THE NORTH BAND'S EAST END
# COUNTER_ANCHOR=1 holds the register ring's event counters (512 flops and their incrementers, read only through the
# ring's 32-bit read multiplexer) in the north band east of bank 5, where the cells are sparser, instead of the band's
# middle, where the strip path's crossing wires leave M2 and M4 over capacity.
if {[info exists ::env(COUNTER_ANCHOR)] && $::env(COUNTER_ANCHOR)} {
  anchor_registers COUNTER_ANCHOR {^u_regs\.event_counter} 186.0 [expr {double($row_top) / $dbu + 3.0}] \
    [expr {double([$core xMax]) / $dbu - 2.0}] [expr {double([$core yMax]) / $dbu - 2.0}]
}

# PORT REGISTERS BESIDE THEIR PINS
# PORT_ANCHOR=1 holds the four skid buffers' output and skid registers in a 12 um strip at their edge of the band that
# holds their pins (net_rx north and net_tx south on the west edge, svc_tx north and svc_rx south on the east edge), as
# the plan places every port register beside its pin. Left free, the placer spread the net_rx registers over the
# north band's west 160 um, and the routes of their enables from the pins then crossed the band's congested middle.
if {[info exists ::env(PORT_ANCHOR)] && $::env(PORT_ANCHOR)} {
  set west [expr {double([$core xMin]) / $dbu + 0.5}]
  set east [expr {double([$core xMax]) / $dbu - 0.5}]
  set north [list [expr {double($row_top) / $dbu + 0.5}] [expr {double([$core yMax]) / $dbu - 0.5}]]
  set south [list [expr {double([$core yMin]) / $dbu + 0.5}] [expr {double($row_bottom) / $dbu - 0.5}]]
  foreach {label pattern x0 band} [list \
      net_rx {^u_strip_aligner\.u_input_skid\.} $west $north \
      net_tx {^u_restore_inserter\.u_output_skid\.} $west $south \
      svc_tx {^u_strip_aligner\.u_output_skid\.} [expr {$east - 12.0}] $north \
      svc_rx {^u_restore_lookup\.u_input_skid\.} [expr {$east - 12.0}] $south] {
    anchor_registers "PORT_ANCHOR $label" $pattern $x0 [lindex $band 0] [expr {$x0 + 12.0}] [lindex $band 1]
  }
}

# CAPTURE SLOTS IN THE SOUTH BAND
# CAPTURE_SOUTH=list of banks holds those banks' header capture slots and learn selects in the south band under
# their bank, spread over the bank's width. Left free, the placer puts five sixths of the capture slots of every bank
# in the north band beside the strip path, and those of banks 2 and 3 meet the band's crossing traffic above the
# middle channel, where run base_route_03's detailed route left 2,303 of its 2,417 markers. The bank's write data
# enters its channel from the south mouth instead, and the header beats cross the row on M5 and M7 over the bank.
if {[info exists ::env(CAPTURE_SOUTH)] && [llength $::env(CAPTURE_SOUTH)]} {
  foreach bank $::env(CAPTURE_SOUTH) {
    set sram [$block findInst "u_hcache_data.bank_stage\\\[$bank\\\].u_data_bank.u_sram"]
    if {$sram eq "NULL"} {
      error "CAPTURE_SOUTH: no data bank $bank"
    }
    set box [$sram getBBox]
    anchor_registers "CAPTURE_SOUTH bank $bank" "^u_hcache_post\\.bank_stage\\\\\\\[$bank\\\\\\\]\\.(capture|learn_select)" \
      [expr {double([$box xMin]) / $dbu + 1.0}] [expr {double([$core yMin]) / $dbu + 1.0}] \
      [expr {double([$box xMax]) / $dbu - 1.0}] [expr {double($row_bottom) / $dbu - 1.0}]
  }
}

# RESTORE FIFO ENTRIES OUT OF THE MOUTH BOX
# FIFO_HOLDOUT=w holds the restore path's FIFO entry registers that the placer put in the rows of MOUTH_BOX out of the
# box's width: those within w um (20) west of the box and in its west half are spread in order over the w um west of
# it, and likewise east, so that each bit keeps its neighbours. The FIFO entries were 500 to 550 of the registers under
# the middle mouth at detailed placement in runs base_route_10 and masq_route_05, and none of their nets leaves the
# mouth.
if {[info exists ::env(FIFO_HOLDOUT)] && $::env(FIFO_HOLDOUT) > 0} {
  if {![info exists ::env(MOUTH_BOX)]} {
    error "FIFO_HOLDOUT is set without MOUTH_BOX"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(MOUTH_BOX) {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set strip [expr {round($::env(FIFO_HOLDOUT) * $dbu)}]
  set middle [expr {($x0 + $x1) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match {u_restore_inserter.g_fifo_entry*} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$y < $y0 || $y >= $y1 || $x < $x0 - $strip || $x > $x1 + $strip} continue
    if {$x < $middle} {
      set x [expr {$x0 - $strip + ($x - ($x0 - $strip)) * $strip / ($middle - ($x0 - $strip)) - $width}]
    } else {
      set x [expr {$x1 + $strip - (($x1 + $strip) - $x) * $strip / (($x1 + $strip) - $middle)}]
    }
    $inst setLocation [expr {max($x, $x0 - $strip - $width)}] $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr moved
  }
  if {!$moved} {
    error "FIFO_HOLDOUT: no FIFO entry register in the rows of MOUTH_BOX"
  }
  puts "FIFO_HOLDOUT: $moved FIFO entry registers held within $::env(FIFO_HOLDOUT) um beside MOUTH_BOX"
}

if {[llength $held]} {
  if {[info exists ::env(MOUTH_BOX_DENSITY)]} {
    set held_cap [odb::dbBlockage_create $block {*}[lmap value $::env(MOUTH_BOX) {expr {round($value * $dbu)}}]]
    $held_cap setMaxDensity [expr {100.0 * $::env(MOUTH_BOX_DENSITY)}]
  }
  global_placement -skip_initial_place -density $density -timing_driven -routability_driven
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {[info exists held_cap]} {
    odb::dbBlockage_destroy $held_cap
  }
}

# SCAN CHAINS
source $project/flow/scan_stitch.tcl
check_constraints

write_stage 6_global_place
