# MASQ GLOBAL ROUTE OPTIONS
# Run masq_route_07 ended with strip data bit 79 at 0.82 ns of slew and 26 ps short of setup on the final database:
# the global route stage's last incremental route had taken the net 374 um round by the south edge for 130 um between
# its pins, and its own closing report showed the slew, which no repair followed. flow/global_route_masq.tcl runs the
# base's stage and then up to GRT_SLEW_ROUNDS rounds of slew repair and incremental routing (run masq_route_08).
# The global route stage's fingerprint covers this file, for the masq revision only; the ECO options are in
# mk/eco.mk, so that a change to them leaves the routes as they are.
export GRT_SLEW_ROUNDS ?= 2
