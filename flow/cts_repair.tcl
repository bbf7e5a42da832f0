source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
source $::env(PROJECT_ROOT)/flow/clock_tree.tcl
read_stage 9_cts both

# SCAN ORDER ON THE BUILT TREE
restitch_chains_by_leaf

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now: the SDC is read again with the tree
# marked as built, so at_mean_arrival gives each port its reference pin.
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# BARRED CELLS FROM PLACEMENT
# Placement repair runs without the barred-cell list and leaves HB delay cells as fanout buffers (174 in the first
# pass). Under the list, setup repair only sizes them among themselves: it took slow HB2 cells into the fanout trees
# and lost setup (-144 to -375 ps in a trial on this tree). Each is swapped for the plain buffer of its threshold
# voltage here, and the list then holds for every repair of the stage.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_(.*)$} [[$inst getMaster] getName] match vt]} {
    replace_cell [$inst getName] BUFx2_ASAP7_75t_$vt
    incr swapped
  }
}
puts "swapped $swapped delay cells for plain buffers"
set_dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The restitched chains have new SI wires, some of them long; without this repair the first full pass had SI slews
# up to 2.5 ns and 3,604 slew misses at the slow corner.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5
report_worst_slack -max
report_tns

# HOLD REPAIR
# The scan enable's case analysis is lifted so that the shift paths between chain neighbours get hold repair too. The
# list keeps hold repair to plain buffers: unbarred, it put a 186 ps HB4 delay cell on two input ports and broke
# their fanout's setup.
proc repair_hold {} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 25
  set_case_analysis 0 [get_ports scan_en]
}
repair_hold
repair_timing -setup -setup_margin 0 -skip_buffer_removal -max_passes 3

# LEGALIZATION
detailed_placement -max_displacement {500 160}
check_placement -verbose
estimate_parasitics -placement

# MACRO CLOCK LEAD AFTER HOLD REPAIR
# Repair and legalization move the launching registers' mean arrival by a few ps, so the macro clock buffers are sized
# again for the lead at the fast corner, a buffer outside the aim window may move to another feed once, and hold is
# repaired once more for any macro input that a later macro clock uncovers.
trim_macro_clocks 2
repair_hold
detailed_placement -max_displacement {500 160}
check_placement -verbose
estimate_parasitics -placement
report_clock_spread {slow fast}
report_worst_slack -max
report_tns
report_worst_slack -min

# PORT BUFFER COUNT
# Repair may take a port's buffer away or hang logic beside it; sign-off's electrical check counts the ports so left.
puts "port buffers: [llength [unbuffered_ports]] ports meet logic with no buffer between"
write_stage 10_cts_repair
