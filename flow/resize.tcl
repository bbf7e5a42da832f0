source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 6_global_place
read_constraints func
set_parasitics
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Scan enable and the rotator selects fan out to thousands of pins. The functional case analysis would hide the
# scan enable from repair, so it is lifted here, and a fanout limit makes repair build a tree rather than a chain.
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max

# SETUP REPAIR
# The tree is not built yet, so this repair sees ideal clocks; it closes the gross misses only.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
report_worst_slack -max
report_tns

write_stage 7_resize
