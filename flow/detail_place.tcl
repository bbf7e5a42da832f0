source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 7_resize
read_constraints func
set_parasitics

# LEGALIZATION
# Repair buffers that land in a pin channel have to leave it, up to half a bank height (42 um).
detailed_placement -max_displacement {500 160}

# SETUP REPAIR AFTER LEGALIZATION
# Buffers pushed out of the channels lengthen a few bank input paths; a short repair and an incremental
# legalization take that back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 3
detailed_placement -max_displacement {500 160}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 8_detail_place
