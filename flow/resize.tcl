source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 6_global_place
read_constraints func
set_parasitics
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Scan enable and the rotator selects fan out to thousands of pins; repair_design buffers them and fixes slew and
# capacitance before timing repair.
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -max

# SETUP REPAIR
# The tree is not built yet, so this repair sees ideal clocks; it closes the gross misses only.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
report_worst_slack -max
report_tns

write_stage 7_resize
