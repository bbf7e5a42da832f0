source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 7_resize

# LEGALIZATION
# Repair buffers that land in a pin channel have to leave it, up to half a bank height (42 um, 160 rows).
detailed_placement -max_displacement {500 160}
optimize_mirroring
check_placement -verbose

write_stage 8_detail_place
