Second full pass of the base revision
=====================================

The build is the one that ran on at commit ``1dbb252`` in run base_groute_03 (build combo3): the RTL of ``5922ca4``
(51,398 cells after synthesis), the frozen outline, the pins in byte order, the power grid of run base_pdn_01 and the
clock tree of run base_clock_01. Placement, the tree and the post-tree repair ran on eight threads with the scripts
of ``82e056b``, the global route stage on six threads with those of ``48edb89``, and the detailed route on twelve.

Global route
------------

CUGR at 0.3 with the layer range of ``flow/route_layers.tcl`` left 2,585 of wire overflow, against 145,925 in the first
pass (runs/base_groute_03.rst). The repairs on the routed estimates took setup from -541 ps to -11 ps (TNS -53 ps) and
hold to +4.3 ps, with 1,500 buffers for slew and capacitance and 16 hold buffers. The bar of zero overflow before a
detailed route was not met. The M2 congestion map of this route is ``base_route_02_congestion_M2.png``, and the routed
layout ``base_route_02_layout.png``.

Detailed route
--------------

A first detailed route with the flow's 64 passes allowed was stopped in its second pass, after 20 minutes, since it
would not have ended in time for a sign-off run; its first pass ended with 79,001 markers. The route was started again
capped at seven passes (``make detail_route DRT_END_ITERATION=6``, twelve threads):

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 79,001
     - 15
   * - 1
     - 28,676
     - 14
   * - 2
     - 25,654
     - 13
   * - 3
     - 14,316
     - 11
   * - 4
     - 12,500
     - 8
   * - 5
     - 11,638
     - 7
   * - 6
     - 10,898
     - 8

The route took 77 minutes with pin access, peak 15.6 GB, and ended with 10,898 markers, 1,007,192 um of wire and
1,020,252 vias:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    349      0    224      0     35      0      6      0
   EOL                  0    393      0    237      0    279      0     52      0     25      0      1
   Metal Spacing        2    316      0    328      0    234      0     44      0     26      0      1
   Recheck              0     65      0     41      0      4      0      0      0      0      0      0
   Rect Only            0      0      0      0      0     69      0     90      0      3      0      0
   Short                0   1598    112    546     22   1120     13     68      4    139      1      2
   eolKeepOut           0   1533      0    828      0   1673      0    283      0    129      0      3

The markers lie on M2, M3 and M4, the layers that the global route had over capacity in the bands' middle; the
first pass, with its guides on M4 and M6 only, had 18,522 after two passes and most of them on M4. The count was
still falling by 6% to 7% a pass when the cap ended the route, so it does not show where an uncapped route would end.

Timing on the routed database
-----------------------------

``make eco`` with ``ECO_REPAIR=0`` extracted the routed wires with the platform's rules and timed both corners in one
session, without repair:

.. code-block:: text

   ECO before:
   worst slack max -171.16
   tns max -15752.09
   worst slack min -5.94
   tns min -12.47

Setup lost 160 ps from the global-route estimate (-11 ps), as the routed wires of the congested middle took detours
and the router's open shorts and spacing markers stand in the extraction. The ECO stage's repair was not run: it ends
in a further detailed route, which did not fit in the time left before the sign-off run.

Sign-off
--------

``make final gds`` and then ``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 8`` (21 minutes) on
``final.odb``; the figures are in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL recanati_sfp-base (not signed off): 21 passed; failed: ir, clocks; open: routing, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row recanati_sfp-base:ir: remove the row
   fail pending/*: nothing fails under the pending row recanati_sfp-base:clocks: remove the row

``ir`` and ``clocks`` failed only on their pending rows, which had nothing left to cover, and the rows are removed.

.. list-table:: Sign-off figures, first and second pass
   :header-rows: 1

   * - Figure
     - base_route_01
     - base_route_02
   * - setup slack at SS (func)
     - -708 ps, 2,610 endpoints
     - -171 ps, 494 of 33,188 endpoints
   * - hold slack at FF
     - -105 ps, 1,460 endpoints
     - -5.9 ps, 4 endpoints
   * - slew misses at SS
     - 3,604
     - 277 (worst 1.06 ns), and 223 ports meet logic with no buffer between
   * - port register skew at SS
     - 66 ps
     - 14.0 ps, 0 of 1,794 over 50 ps
   * - clock pin slew at TT
     - 181 ps
     - 33.7 ps
   * - static IR drop
     - VSS 23.8%
     - VDD 0.92%, VSS 0.74%
   * - router markers
     - 17,571
     - 10,898
   * - shorts traced in the GDS
     - 823
     - 159
   * - DRC
     - 1,658 markers in 14 rules
     - 22 of 24 items fail, corner-to-corner spacing on M2 (571) and M3 (2,994) the largest
   * - wire length
     - 1,175,189 um
     - 1,007,192 um
   * - power on the workload
     - 80.9 mW
     - 79.1 mW (61.0 mW of it the macros' stated power, an estimate)

Project scripts on the same database
------------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 15618 scan flops on build/base/final.odb
   utilization 54.9% (cells 10502 um2, core 36448 um2, macros 17320 um2)      (make check CHECK_STAGE=13_eco)
   CELL MIX PASS: SLVT share 8.9% of 58567 cells, at most 35.0%
   core_clk      15377      347.9      364.4      384.0       36.1            (make clock_report, slow)
   core_clk      15377      234.4      250.0      273.1       38.7            (fast)

The gate-level four-state reset check (``make xcheck-netlist``) passed on ``final.odb``. The clock report read the
SPEF that the ECO stage extracted. At the fast corner the ten macro clock pins lead their launching registers by
32.5 to 45.2 ps, inside design review R10's 30 to 50 ps, and the tree has 1,450 cells, 227 clock gates and 1,605 hold
buffers.

Next
----

The misses left follow from the routing: the bands' middle, where CUGR keeps 2,585 of overflow and detours nets,
and a route capped for time. What is open is a placement or floorplan change that takes wire out of the bands'
middle (the register ring's 1,312 flops sit there), a detailed route to the end, and the ECO stage's repair on the
routed database.
