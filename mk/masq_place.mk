# MASQ PLACEMENT UNDER THE MIDDLE MOUTH
# The masq revision holds 13.5% more cell area than the base in the same outline, and its detailed routes left their
# markers under the south mouth of the channel between banks 2 and 3 (runs masq_route_04 to masq_route_06). Its global
# placement caps the cell density at 45% in the box below that mouth and holds the restore FIFO entries beside the box
# (flow/global_place.tcl): in run masq_route_07 this took the global route's overflow from 798 to 621 and the M2
# cells over capacity under the mouth from 138 to 76.
# The fingerprint of the global placement covers this file, for the masq revision only.
export MOUTH_BOX         ?= 96 20 124 34.56
export MOUTH_BOX_DENSITY ?= 0.45
export FIFO_HOLDOUT      ?= 20
