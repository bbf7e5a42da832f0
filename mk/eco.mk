# ECO OPTIONS
# The ECO stage's steps after its Vt repair, for both revisions. Run masq_route_07 left three tag RAM clock pins 50.4 to 55.0 ps ahead of their launching registers at the fast
# corner (design review R10: 30 to 50). After the ECO stage's Vt repair, flow/eco_lead.tcl swaps each macro clock
# buffer's Vt until the lead, measured on the extracted routed database, lies within the window less ECO_LEAD_MARGIN
# ps at each end (run masq_route_08). The base took the step at run base_route_16: run base_route_15, without it, left
# tag RAM 0's write and read clock pins 28.1 and 29.8 ps ahead at the fast corner.
# Eight more pins of that run stayed 2% to 5% over the slew limit after the ECO stage's Vt swaps, on three nets with
# SLVT drivers. ECO_STEPS="eco_lead eco_rebuffer" puts a buffer (ECO_REBUFFER_CELL) halfway along the routed path of
# each net still over the limit (flow/eco_rebuffer.tcl) and routes the split nets while every other net keeps its
# wires (flow/eco_rebuffer_route.tcl). It is left out: in trial masq_route_08r that route ended its passes with 275
# markers, 138 of them shorts, nearly all on the split nets. Since then each net of a pair gets guides on its own side
# of the old wires (8 markers after two passes in trial masq_route_08t), and a restart after DRT-1231 runs in a new
# process, since one in the same session kept the stopped attempt's markers (runs/masq_route_08.rst); the step stays
# out until a route of it has ended clean.
# The ECO stage's fingerprint covers this file.
ECO_STEPS               = eco_lead
export ECO_LEAD_MARGIN ?= 3.0
export ECO_REBUFFER_CELL ?= BUFx6f_ASAP7_75t_SL
