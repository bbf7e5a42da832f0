source $::env(PROJECT_ROOT)/flow/common.tcl
read_stage 8_detail_place

# TRIAL GLOBAL ROUTE
# Sizes the pin channels: the placed design is routed globally with the flow's layers and its overflow is reported,
# without writing a database.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $build/reports/8_congestion.rpt -allow_congestion -verbose
