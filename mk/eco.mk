# ECO OPTIONS
# Steps after the ECO stage's Vt repair, in both revisions. flow/eco_lead.tcl swaps each macro clock buffer's Vt until
# its lead at the fast corner, on the extracted routed wires, lies within design review R10's window less
# ECO_LEAD_MARGIN ps at each end (run masq_route_08, where routing had moved three tag RAM leads to 50.4 to 55.0 ps).
# flow/eco_rebuffer.tcl puts a buffer (ECO_REBUFFER_CELL) halfway along the routed path of each net still over the
# slew limit, and flow/eco_rebuffer_route.tcl routes the split nets while every other net keeps its wires. In run
# base_route_16 a south-band BUFx3 drove four north-band pins 7% over the limit through 177 um of wire, which neither
# a faster Vt nor a stronger driver beside it mended, and the step's route on a copy ended with no marker. Its first
# trials, on run masq_route_08, had ended with markers before each net of a pair got guides of its own side of the
# old wires (runs/masq_route_08.rst). The same step puts a slow buffer (ECO_HOLD_BUFFER_CELL) beside the pin of
# each endpoint still under ECO_HOLD_BUFFER_MARGIN ps of hold slack after the Vt swaps, where its setup slack is at
# least ECO_HOLD_BUFFER_SETUP ps: in builds of commit 5b93542 sign-off read hold at FF from scan_in[3] to a scan
# flop's SI pin as +1.6 ps on this machine and -0.78 ps on two others, a path of one input buffer in RVT that no Vt
# swap slows. With no net over the limit and no such endpoint the step writes its input through.
# The ECO stage's fingerprint covers this file.
ECO_STEPS               = eco_lead eco_rebuffer
export ECO_LEAD_MARGIN ?= 3.0
export ECO_REBUFFER_CELL ?= BUFx6f_ASAP7_75t_SL
export ECO_HOLD_BUFFER_MARGIN ?= 5.0
export ECO_HOLD_BUFFER_SETUP ?= 60.0
export ECO_HOLD_BUFFER_CELL ?= BUFx2_ASAP7_75t_R
