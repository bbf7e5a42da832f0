# Detailed route on a database that already holds wires (the ECO stage's route, and a resumed route).
# A pin that the router finds without an access point stops it (DRT-1231), on a net that the stage did not touch (run
# base_route_10's ECO: a scan enable pin of a flop near an upsized driver; run masq_route_06's resumed route: a data
# pin of a flop in the middle channel). That net's wires are taken off and the route starts again, up to five times.
# Returns the names of the nets so taken off; the caller checks that they were routed.
proc route_on_wires {log_stem report iterations} {
  global build
  set block [ord::get_db_block]
  set taken_off {}
  for {set attempt 1} {1} {incr attempt} {
    set log $build/logs/${log_stem}_attempt_$attempt.log
    set command [list detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $report]
    if {![catch {tee -file $log $command} message]} {
      return $taken_off
    }
    set text [read [set channel [open $log]]]
    close $channel
    if {$attempt >= 5 || ![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "$log_stem: the detailed route stopped ($message) in attempt $attempt"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$log_stem: no net on the pin $pin_name that the router could not reach"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend taken_off [$net getName]
    puts "$log_stem: $pin_name has no access point; net [$net getName] taken off and routed again"
  }
}

# The number of router markers in a report that detailed_route wrote.
proc router_markers {report} {
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $markers
}

# Takes the wires off every signal net that a marker of the report names, so that the router lays those nets anew
# around the others, and returns their names. A marker that names no net of the database stops the stage, and so
# does a report whose markers name no signal net.
proc ripup_marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set ripped {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "a router marker names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $ripped [$net getName]] >= 0} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ripped [$net getName]
  }
  if {![llength $ripped]} {
    error "no router marker of $report names a signal net"
  }
  return $ripped
}

# Every net in the list holds wires again, or the stage stops.
proc check_nets_routed {stem names} {
  set block [ord::get_db_block]
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "$stem: net $name, taken off and routed again, is still without wires"
    }
  }
}
