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
# Scan chains are not stitched yet, so the placer sees only functional nets.
global_placement -density 0.65 -timing_driven -routability_driven

# SCAN CHAINS
source $project/flow/scan_stitch.tcl
check_constraints

write_stage 6_global_place
