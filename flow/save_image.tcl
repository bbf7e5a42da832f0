read_db $::env(BUILD_DIR)/8_detail_place.odb

# Cells, macros, pins and blockages only; routing and supply layers are hidden.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(BUILD_DIR)/reports/8_layout.png
