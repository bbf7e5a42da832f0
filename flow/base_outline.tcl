# BASE OUTLINE
# Writes what the masq floorplan takes from the base revision's final database, as text in database units: die and
# core, rows, track patterns, macros, channel blockages and signal pins. The masq floorplan runs again when this text
# changes, not when the base is only routed again.
set db [odb::dbDatabase_create]
if {![file exists $::env(BASE_FINAL)]} {
  error "no base database $::env(BASE_FINAL)"
}
odb::read_db $db $::env(BASE_FINAL)
set block [[$db getChip] getBlock]
set out [open $::env(BASE_OUTLINE) w]
proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"
set lines {}
foreach row [$block getRows] {
  lappend lines "row [[$row getSite] getName] [$row getOrient] [box_text [$row getBBox]]"
}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend lines "tracks $layer x [$grid getGridPatternX $index]"
  }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend lines "tracks $layer y [$grid getGridPatternY $index]"
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lines "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]\
      [$inst getPlacementStatus]"
    incr macros
  }
}
foreach blockage [$block getBlockages] {
  lappend lines "blockage [box_text [$blockage getBBox]] soft [$blockage isSoft] [$blockage getMaxDensity]"
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [$bterm getIoType] [$bpin getPlacementStatus] [[$box getTechLayer] getName]\
        [box_text $box]"
      incr pins
    }
  }
}
if {!$macros || !$pins} {
  error "$::env(BASE_FINAL) has $macros macros and $pins pin shapes"
}
puts $out [join [lsort $lines] \n]
close $out
puts "base outline: $macros macros, $pins pin shapes, from $::env(BASE_FINAL)"
