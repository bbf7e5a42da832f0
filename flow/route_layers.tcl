# GLOBAL ROUTE LAYERS
# Signals route on M2 to M7 and the tree on M4 to M7; M8 and M9 carry the supply straps only. A share of each layer's
# tracks is held back for the detailed router's pin access and vias.
#
# OpenROAD's CUGR engine takes the lowest layer that set_routing_layers gives as its pin-access layer and lays no
# wire on it. Routed with -signal M2-M7 it left M2, the bands' densest horizontal layer, at 7% of its capacity and put
# every horizontal wire on M4 and M6 (105,390 of wire overflow); FastRoute on the same database used M2 to 61% and
# ended with 3,160 (runs/base_groute_03.rst). The layer range therefore starts at M1 with all of M1's capacity held
# back, so that CUGR, like FastRoute and the detailed router, lays wires on M2 to M7, and M1 keeps only the cells'
# pins and rails.
#
# The share held back differs by layer (runs/base_route_03.rst). The detailed router's markers lay on M2 to M4 (run
# base_route_02), where the cells' pins are reached, while M5 to M7 had room. Holding back half of M2 and 40% of M3
# for pin access, 30% of M4 and 15% of M5 to M7 sends the long wires up: on the same post-tree database the wire
# overflow fell from 2,947 at a flat 0.3 to 1,756. Holding back 65% of M2 and half of M3 gave 3,870. An adjustment
# given to the procedure is applied flat to M2 to M7, for trials.
proc set_global_route_layers {{adjustment {}}} {
  set_routing_layers -signal M1-M7 -clock M4-M7
  set_global_routing_layer_adjustment M1 1.0
  if {$adjustment eq {}} {
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4 0.3
    set_global_routing_layer_adjustment M5-M7 0.15
  } else {
    set_global_routing_layer_adjustment M2-M7 $adjustment
  }
}
