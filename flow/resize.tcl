source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 6_global_place
read_constraints func
set_parasitics
estimate_parasitics -placement

# BARRED CELLS
# Repair takes no cell of the barred list. Scan flops and clock gates are on the list too, so the check after repair
# allows exactly the barred instances that the netlist brought.
set_dont_use_cells
proc barred_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $master]} {
        dict set found [$inst getName] $master
        break
      }
    }
  }
  return $found
}
set netlist_barred [barred_instances]

# ELECTRICAL REPAIR
# Scan enable and the rotator selects fan out to thousands of pins. The functional case analysis would hide the
# scan enable from repair, so it is lifted here, and a fanout limit makes repair build a tree rather than a chain.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
# Sign-off's electrical check wants a buffer between each port that switches and the logic; without one, a port's
# net ran into the band's gates and the routed block left 227 ports unbuffered (run base_route_05). buffer_ports
# skips inputs under case analysis, so it runs while the scan enable's is lifted, and it leaves the clock ports to
# the tree. The new buffers stand at their ports until detailed placement.
buffer_ports -inputs -outputs
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} {
  error "[llength $unbuffered] ports still meet logic with no buffer between: [lrange $unbuffered 0 9]"
}
puts "port buffers: every port but the clocks meets a buffer"
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max

# SETUP REPAIR
# The tree is not built yet, so this repair sees ideal clocks; it closes the gross misses only.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
report_worst_slack -max
report_tns

# BARRED CELL CHECK
set added {}
dict for {name master} [barred_instances] {
  if {![dict exists $netlist_barred $name] || [dict get $netlist_barred $name] ne $master} {
    lappend added "$name ($master)"
  }
}
if {[llength $added]} {
  error "repair placed [llength $added] barred cells:\n[join [lrange $added 0 19] \n]"
}
puts "barred cells: none added by repair, [dict size $netlist_barred] scan flops and clock gates from the netlist"

write_stage 7_resize
