# Nets that cross a vertical line inside the north band, charged to the register or port that starts them.
# CUT_DATABASE names a placed or routed database and CUT_X the lines' x in um. A net counts when its pins lie wholly in
# the north band (above the macro row) and on both sides of the line, so that its wire must cross the band there. A
# net driven by a buffer or inverter is charged to the start of its chain, so repair buffers do not split a bus.
# Register names are cut to their first three parts, with bit and entry indices taken out.
foreach variable {CUT_DATABASE CUT_X} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "band_cut: $variable is not set"
  }
}
read_db $::env(CUT_DATABASE)
set block [ord::get_db_block]
set row_top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set top [[$inst getBBox] yMax]
    if {$row_top eq "" || $top > $row_top} { set row_top $top }
  }
}
if {$row_top eq ""} {
  error "band_cut: no data bank in [file tail $::env(CUT_DATABASE)]"
}

proc chain_start {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 16 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [chain_start [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [$inst getName]
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  error "band_cut: net [$net getName] has no driver"
}

proc label {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
  regsub {\$.*$} $name {} name
  if {[regexp {^_[0-9]+_$} $name]} {
    return "unnamed logic"
  }
  return [join [lrange [split $name .] 0 2] .]
}

foreach x $::env(CUT_X) {
  set line [expr {round($x * [$block getDbUnitsPerMicron])}]
  set counts [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set box [$net getTermBBox]
    if {[$box xMin] < $line && [$box xMax] > $line && [$box yMin] >= $row_top} {
      dict incr counts [label [chain_start $net 0]]
      incr total
    }
  }
  puts "nets crossing x = $x um in the north band: $total"
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count < 10} break
    puts [format "  %5d  %s" $count $name]
  }
}
