source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 3_scan

# TAPS AND ENDCAPS
# A 1 um halo cuts the rows around each macro; the endcaps that close the short rows beside them are taps as well.
# Row pieces under 4 um, which are those left in the pin channels, are removed with their taps.
tapcell -distance 25 \
  -row_min_width 4.0 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

write_stage 4_tapcell
