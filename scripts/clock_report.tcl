# Clock tree figures that the sign-off command does not give: insertion delay and skew over every register of each
# clock, the spread of the port registers around the mean, the lead of each macro clock pin over its launching
# registers, clock pin slew, and the clock and hold buffer counts. One corner a session (CLOCK_CORNER slow or fast),
# since a second corner loaded beside the first mixes their latencies. The slow session also loads the typical corner,
# for the clock pin slew only.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clock_tree.tcl

set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set route [expr {[info exists ::env(CLOCK_ROUTE)] ? $::env(CLOCK_ROUTE) : ""}]
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
source $platform/liberty_suppressions.tcl
switch $corner {
  slow {
    define_corners slow typical
    read_corner_libraries SS slow
    read_corner_libraries TT typical
    set scenes {slow typical}
  }
  fast {
    read_corner_libraries FF
    set scenes {}
  }
  default { error "CLOCK_CORNER is slow or fast, not $corner" }
}
set ::clock_tree_built 1
read_constraints func
set_parasitics

# PARASITICS
# CLOCK_ROUTE=cugr routes the database globally with CUGR in this session, with the flow's layers and adjustment, and
# takes the estimate from that route; its report gets the suffix _cugr.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {[llength $scenes]} {
    foreach scene $scenes {
      read_spef -corner $scene $::env(CLOCK_SPEF)
    }
  } else {
    read_spef $::env(CLOCK_SPEF)
  }
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} elseif {$route eq "cugr"} {
  source $::env(PROJECT_ROOT)/flow/route_layers.tcl
  set_global_route_layers
  global_route -use_cugr -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "CUGR global route"
  set report_file [file rootname $report_file]_cugr.txt
} elseif {$route eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "CLOCK_ROUTE is cugr or empty, not $route"
}
set_propagated_clock [all_clocks]

set out [open $report_file w]
puts $out "database $database"
puts $out "corner $corner, parasitics from $parasitics"
puts $out ""

proc statistics {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# REGISTERS
puts $out [format "%-10s %8s %10s %10s %10s %10s" clock registers min_ps mean_ps max_ps skew_ps]
set means {}
set clock_pins {}
foreach clock {core_clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
    dict lappend clock_pins $clock $pin
  }
  if {![llength $arrivals]} {
    error "no register clock pin found on $clock"
  }
  lassign [statistics $arrivals] low mean high
  dict set means $clock $mean
  puts $out [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $arrivals] $low $mean $high \
    [expr {$high - $low}]]
  puts "clock_${clock}_insertion_mean_ps [format %.1f $mean]"
  puts "clock_${clock}_skew_ps [format %.1f [expr {$high - $low}]]"
}
puts $out ""

# PORT REGISTERS
# Registers that a data port reaches or that reach a data port, each against its clock's mean over all registers.
puts $out [format "%-10s %8s %14s %14s" clock registers earliest_ps latest_ps]
foreach clock {core_clk ring_clk} {
  set inputs [get_ports -filter "direction==input" {net_* svc_* ring_in_* ring_node_id*}]
  set outputs [get_ports -filter "direction==output" {net_* svc_* ring_out_*}]
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  set offsets {}
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || [string match *INF* $arrival]} continue
      set clocks [get_property $pin clocks]
      if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} continue
      lappend offsets [expr {$arrival - [dict get $means $clock]}]
    }
  }
  if {![llength $offsets]} {
    error "no port register found on $clock"
  }
  lassign [statistics $offsets] low mean high
  puts $out [format "%-10s %8d %14.1f %14.1f" $clock [llength $offsets] $low $high]
  puts "port_registers_${clock}_spread_ps [format %.1f [expr {max(abs($low), abs($high))}]]"
}
puts $out ""

# CLOCK PIN SLEW
# The largest rise or fall slew at a register or macro clock pin, and the pins over 60 ps, the specification's bar at
# the typical corner.
proc pin_slews {pins scene} {
  set slews {}
  foreach pin $pins {
    if {$scene eq ""} {
      lappend slews [get_property $pin slew_max]
      continue
    }
    sta::redirect_string_begin
    report_slews -scene $scene $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text match rise fall]} {
      error "no slew at [get_full_name $pin] in $scene: $text"
    }
    lappend slews [expr {max($rise, $fall)}]
  }
  return $slews
}
set macro_clock_pins [lmap entry [macro_clock_pins] {get_pins [[lindex $entry 0] getName]/[lindex $entry 1]}]
puts $out [format "%-10s %-8s %8s %10s %12s" clock corner pins max_ps over_60_ps]
foreach scene [expr {[llength $scenes] ? $scenes : [list ""]}] {
  set label [expr {$scene eq "" ? $corner : $scene}]
  foreach clock {core_clk ring_clk} {
    set pins [dict get $clock_pins $clock]
    if {$clock eq "core_clk"} {
      lappend pins {*}$macro_clock_pins
    }
    set slews [pin_slews $pins $scene]
    set over 0
    foreach slew $slews {
      if {$slew > 60} {
        incr over
      }
    }
    puts $out [format "%-10s %-8s %8d %10.1f %12d" $clock $label [llength $pins] [tcl::mathfunc::max {*}$slews] $over]
    puts "clock_pin_slew_${clock}_${label}_ps [format %.1f [tcl::mathfunc::max {*}$slews]]"
  }
}
puts $out ""

# MACRO CLOCK PINS
puts $out [format "%-42s %-34s %8s %10s" pin net lead_ps launching]
foreach entry [macro_clock_pins] {
  lassign $entry inst clock patterns
  set net [[$inst findITerm $clock] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$clock is not connected"
  }
  set lead [macro_clock_lead $inst $clock $patterns]
  puts $out [format "%-42s %-34s %8.1f %10d" [$inst getName]/$clock [$net getName] $lead \
    [llength [launching_clock_pins $inst $patterns]]]
  puts "macro_clock_lead_ps [$inst getName]/$clock [format %.1f $lead]"
}
puts $out ""

# BUFFERS
# Tree cells of this flow's builder (clock_*) and of the stock builder (clkbuf, clkload, delaybuf), so that databases
# of either kind can be compared.
set clock_buffers 0
set clock_gates 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(clock_|clkbuf|clkload|delaybuf)} $name]} {
    incr clock_buffers
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
  if {[string match hold* $name]} {
    incr hold_buffers
  }
}
puts $out "clock tree cells $clock_buffers"
puts $out "clock gates $clock_gates"
puts $out "hold buffers $hold_buffers"
close $out
puts [exec cat $report_file]
