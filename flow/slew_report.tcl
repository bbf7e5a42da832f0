# Pins over the slew limit in the timer's loaded corners, read from the checker's own report; a line that cannot be
# read stops the caller. The masq revision's global route and ECO steps share it (flow/eco.tcl keeps its own copy, so
# that the base's ECO stage is unchanged).
proc slew_violator_pins {caller} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      error "$caller: cannot read the slew report line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
