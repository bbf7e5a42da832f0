Sixteenth full pass of the base revision: repeaters on detours
==============================================================

RTL ``ebf387c``, as in run base_route_15. The flow of commit ``879415c`` returns the repeaters that the global route
stage's repairs put on detours to the box of their trees' pins before each route (``flow/detour_repeaters.tcl``), and
gives the base the ECO stage's macro clock lead step (``mk/eco.mk``). Every stage up to the tree is that of run
base_route_15: the build folder is a copy of that run's, and ``make views REVISION=base BUILD_DIR=build/base
NUM_CORES=8`` took it up from the global route, since only that stage's and the ECO stage's fingerprints changed. The
masq build of the same flow (run masq_route_11, six threads) ran beside it. The ECO stage left four pins over the
slew limit (below), and at ``d37ed27``, which adds the rebuffering step to the ECO stage of both revisions, ``make
signoff-revision REVISION=base BUILD_DIR=build/base NUM_CORES=4 SIGNOFF_JOBS=4`` ran the ECO stage again from the
detailed route, then the final database, the views and sign-off.

Cause and fix
-------------

The stage's repairs build their buffer trees on the CUGR routes. A net that CUGR had taken round the crowded north
band through the south one, or down a pin channel, got its buffers along that detour, and the incremental route then
had to follow them (``runs/base_route_15.rst``). A repeater serves the first driver upstream and the sinks downstream
that are not repeaters, and placed well it lies inside the box of those pins. The count of repeaters more than 10 um
outside that box, on each database:

.. list-table::
   :header-rows: 1

   * - Database
     - base_route_15
     - this run
   * - after the tree (``10_cts_repair``)
     - 85 (6 over 100 um)
     - 85, moved back before the first route
   * - after the stage's design repair
     -
     - 739, moved back before the incremental route
   * - after its setup and hold repair
     -
     - 59, moved back
   * - after the stage (``11_global_route``)
     - 759 (136 over 100 um)
     - 55, all 40 to 44 um from boxes over the macro row

The 55 left are repeaters whose box lies over the macros, where the legalizer finds the nearest row at the macro's
edge.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - this run
     - base_route_15
   * - global route, CUGR
     - overflow 262; setup -311.57 ps before repair, +1.41 ps after the last incremental route, so no setup round
       ran; hold +4.89 ps; no pin over the slew limit
     - overflow 262; -387.51 ps before repair, -153.79 ps after the last incremental route, +1.09 ps after one
       setup round
   * - detailed route
     - 33,467 violations after the first pass, 0 after the seventeenth (1 h 41 min)
     - 35,213 after the first pass, 0 after the fifth (60 min)
   * - ECO stage (Vt repair)
     - setup -44.79 ps on the extracted routed wires before, +6.82 ps after 14 swaps; 4 pins over the slew limit,
       one driver swapped to SLVT without clearing them; hold +1.08 ps
     - -138.59 ps before, -21.28 ps after 14 swaps
   * - macro clock lead step
     - no swap; tag RAM 0 at 19.0 ps (write) and 22.4 ps (read) at FF, both buffers in SLVT already; the other
       eight at 34.4 to 41.3 ps
     - no step; tag RAM 0 at 28.1 and 29.8 ps
   * - rebuffering step (``d37ed27``)
     - net9434 split by ``eco_rebuffer_1``; its route stopped once on DRT-1231 at a scan enable pin (``net10381``
       taken off), then 129, 11, 22 and 0 markers over four passes; setup +6.81 ps, hold +1.08 ps
     - no step

The gap between the global route stage's estimate and the extracted routed wires fell from 140 ps to 46 ps on the
worst path.

Slew on net9434
---------------

Four pins stay over the slew limit after the ECO stage, all on ``net9434``:

.. code-block:: text

   _55921_/A1                            320.0000  342.3743  -22.3743 (VIOLATED)
   _55917_/A1                            320.0000  340.7356  -20.7356 (VIOLATED)
   _55912_/A1                            320.0000  340.6609  -20.6609 (VIOLATED)
   _55933_/A1                            320.0000  340.5304  -20.5304 (VIOLATED)

Its driver ``fanout9453`` (BUFx3) stands in the south band at 152.8, 32.4 um with four of its eight sinks, and the
four pins above are in the north band at 107 to 121 um, 120 um. The routed net is 177 um long (107 um on M3, 56 um
on M4) for 141 um of half perimeter. The box of its pins spans both bands, so the return of repeaters leaves the
driver where it is. The global route stage's closing report had no pin over the limit, and the base runs no slew
round after the last incremental route.

Two trials ran the ECO scripts of ``879415c`` on copies of this run's databases in build folders of their own, four
threads:

- Trial base_route_16u, ``ECO_UPSIZE=1`` on ``12_detail_route.odb``: no stronger buffer in the free sites beside the
  driver brought the pins under the limit, and none was kept.
- Trial base_route_16r, the rebuffering step (``flow/eco_rebuffer.tcl``, ``flow/eco_rebuffer_route.tcl``) on
  ``13_eco_lead.odb``, put ``eco_rebuffer_1`` (BUFx6f, SLVT) at 101.68, 31.32 um, halfway along the 166 um path to the
  farthest sink, driving the four north sinks. Its route stopped once on DRT-1231 at a scan enable pin that the step
  had not touched, and the second attempt ended with no marker after four passes. On its database no pin was over the
  slew limit and setup stood at +7.05 ps (extracted, SS).

The step joined the ECO stage of both revisions at ``d37ed27``, and ``make`` ran it on this build at four threads
with the same result, marker for marker.

Sign-off
--------

``make signoff-revision`` stopped at its sign-off step: the electrical check passed on the design and failed only on
the pending row for net9434's slew, which the rebuilt database no longer needed. The row was removed (``e288968``)
and ``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 6`` ran again on the same final database
(25 minutes). The lines are from its log:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 285 s
   PASS  slack        36 of 36 items passed, 288 s
   PASS  drc          3 of 3 items passed, 1334 s
   PASS  mutants      2 of 2 items passed, 1368 s
   figures: ... setup_slack_ns=0.006737 hold_slack_ns=0.001607 ...
   SIGNOFF PASS recanati_sfp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by +6.7 ps at SS (``net_rx_tvalid`` into the input skid's data bit 237) and hold by +1.6 ps at FF, and
the shift mode's setup by 0.71 ns. No pin is over a slew or capacitance limit (worst slew 0.310 ns at SS). DRC,
LVS, routing, IR (0.93% VDD, 0.74% VSS), power (79.1 mW), bench, gate-level simulation, coverage (99.39%, 99.15%)
and mutants (29 of 30, 20 of 20) pass. ``--record`` wrote the figures into ``runs/signoff.csv``.

The project's scripts ran on the same databases at ``d37ed27`` (they are the same at ``e288968``):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 16292 scan flops on build/base/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 57.2% (cells 10943 um2, core 36448 um2, macros 17320 um2), 50.0% at the floorplan
   check_floorplan: passed build/base/13_eco.odb
   core_clk skew 44.1 ps (slow), 37.2 ps (fast); port registers within 12.1 ps of the mean (slow)
   clock pin slew 39.7 ps (slow), 32.0 ps (typical)
   macro clock leads at FF 34.3 to 41.3 ps (tag RAM 0 write 19.0, read 22.4)
   clock tree cells 1487, hold buffers 1067
   CELL MIX PASS: SLVT share 8.0% of 61127 cells, at most 35.0%
   BARRED CELLS PASS: none of 61135 instances in build/base/final.odb is of a barred master
   compare_pins: all 1285 pins equal in build/base/final.odb and build/masq/final.odb

Tag RAM 0's two clock leads at FF fall under design review R10's 30 ps, 9 and 7 ps lower than in run base_route_15.
Both buffers are already in SLVT, so the lead step has no swap to make, and the pending row
``base_macro_clock_lead`` keeps the miss.
