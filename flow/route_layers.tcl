# GLOBAL ROUTE LAYERS
# Signals route on M2 to M7 and the tree on M4 to M7; M8 and M9 carry the supply straps only. A third of each layer's
# tracks is held back for the detailed router's pin access and vias.
#
# OpenROAD's CUGR engine takes the lowest layer that set_routing_layers gives as its pin-access layer and lays no
# wire on it. Routed with -signal M2-M7 it left M2, the bands' densest horizontal layer, at 7% of its capacity and put
# every horizontal wire on M4 and M6 (105,390 of wire overflow); FastRoute on the same database used M2 to 61% and
# ended with 3,160 (runs/base_groute_03.rst). The layer range therefore starts at M1 with all of M1's capacity held
# back, so that CUGR, like FastRoute and the detailed router, lays wires on M2 to M7, and M1 keeps only the cells'
# pins and rails.
proc set_global_route_layers {{adjustment 0.3}} {
  set_routing_layers -signal M1-M7 -clock M4-M7
  set_global_routing_layer_adjustment M1 1.0
  set_global_routing_layer_adjustment M2-M7 $adjustment
}
