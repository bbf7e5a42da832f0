source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 5_pdn
read_constraints func
set_parasitics
# Signals route on M2 to M7, the clock from M4; M8 and M9 are left to the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# Scan chains are not stitched yet, so the placer sees only functional nets.
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source $project/flow/scan_stitch.tcl
check_constraints

write_stage 6_global_place
