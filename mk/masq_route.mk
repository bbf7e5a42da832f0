# MASQ ROUTING OPTIONS
# Run masq_route_07 ended with strip data bit 79 at 0.82 ns of slew and 26 ps short of setup on the final database:
# the global route stage's last incremental route had taken the net 374 um round by the south edge for 130 um between
# its pins, and its own closing report showed the slew, which no repair followed. flow/global_route_masq.tcl runs the
# base's stage and then up to GRT_SLEW_ROUNDS rounds of slew repair and incremental routing.
# The same run left three tag RAM clock pins 50.4 to 55.0 ps ahead of their launching registers at the fast corner
# (design review R10: 30 to 50). After the ECO stage's Vt repair, flow/eco_lead.tcl swaps each macro clock buffer's Vt
# until the lead, measured on the extracted routed database, lies within the window less ECO_LEAD_MARGIN ps at each end.
# Eight more pins of that run stayed 2% to 5% over the slew limit after the ECO stage's Vt swaps, on three nets with
# SLVT drivers. ECO_STEPS += eco_rebuffer puts a buffer (ECO_REBUFFER_CELL) halfway along the routed path of each net
# still over the limit (flow/eco_rebuffer.tcl) and routes the split nets while every other net keeps its wires
# (flow/eco_rebuffer_route.tcl). It is left out: in trial masq_route_08r that route ended its passes with 275 markers,
# 138 of them shorts, nearly all on the split nets.
# The fingerprints of the global route and the ECO stages cover this file, for the masq revision only.
export GRT_SLEW_ROUNDS ?= 2
ECO_STEPS               = eco_lead
export ECO_LEAD_MARGIN ?= 3.0
export ECO_REBUFFER_CELL ?= BUFx6f_ASAP7_75t_SL
