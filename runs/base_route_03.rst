Third full pass of the base revision: global-route shares by layer
==================================================================

The base revision was built again from an empty build folder at commit ``275c80d`` (the scripts of run
base_route_02), on eight threads to the global route stage. Every figure that run base_route_02 recorded came out
the same to the unit, so the flow repeats exactly at a fixed thread count:

.. list-table:: Rebuild against run base_route_02
   :header-rows: 1

   * - Figure
     - base_route_02 (build at ``1dbb252``)
     - this build (``275c80d``)
   * - cells after synthesis
     - 51,390
     - 51,390
   * - CUGR wire overflow at 0.3, detailed placement
     - 1,466
     - 1,466
   * - hold buffers after the tree
     - 1,589
     - 1,589
   * - CUGR wire overflow at the global route stage
     - 2,585
     - 2,585
   * - setup after the global route stage's repair
     - -10.98 ps
     - -10.98 ps
   * - router markers after the first pass
     - 79,001
     - 79,001

The detailed route of this build was stopped in its second pass, once the trials below had found a change to the
global route.

Trials at placement and after the tree
--------------------------------------

Each trial below read a copy of a database of this build and changed one thing, so that the figure before and after
comes from the same cells.

M2 rails
^^^^^^^^

Run base_groute_03 had removed the 561 M2 follow-pin rails before a CUGR route and seen no change, but at that time
CUGR laid no wire on M2 at all. With the layer range from M1, on ``8_detail_place``, one thread each:

.. code-block:: text

   removed 561 M2 rails     Total wire overflow:   1466
   removed 0 M2 rails       Total wire overflow:   1466

The figure is the same to the unit. M2's tracks run at a pitch of 39 nm with seven offsets a row, laid between the
rails, so the rails take no track, and the grid stays as it is.

Congestion seen by the placer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The global placement's routability mode judges congestion with FastRoute, and ``flow/global_place.tcl`` gave it no
layer adjustment, so it counted every track. It saw 0.56% of its tiles over capacity, a weighted congestion of 1.15,
and inflated the cells by 0.2% an iteration. With the flow's layer range and held-back share set before the
placement (build ``build_b``, four threads), it saw 3.0% of its tiles over and 1.21, but still inflated by only 0.5%
an iteration over eleven iterations, and each time went back to its snapshot:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 3513 (3.00%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2125
   [INFO GPL-0051] Inflated area:                  48.296 um^2 (+0.48%)

The CUGR route at 0.3 of that placement had 1,583 of wire overflow, against 1,466 without the change, with M2 at 79%
and 72% in the north and south bands (11.9% and 7.5% of their cells over). The change is not kept.

Shares held back by layer
^^^^^^^^^^^^^^^^^^^^^^^^^

The markers of run base_route_02 lie on M2, M3 and M4 (7,345 of 10,898 on M2 and M4 alone), where the cells' pins
are reached, while M5 to M7 kept room in the bands (M5 under 55%, M7 about 30%). A flat 0.3 holds back the same share
of every layer. On the post-tree database (``10_cts_repair``, one thread each) three sets of shares were routed:

.. list-table:: CUGR on the same post-tree database
   :header-rows: 1

   * - Shares held back
     - Wire overflow
     - M2 north / south, median (cells over)
     - M4 north / south
     - M6 north / south
   * - 0.3 on M2 to M7 (the flow until now)
     - 2,947
     - 79% / 74% (16.0% / 9.6%)
     - 78% / 74%
     - 64% / 63%
   * - M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.15
     - 1,756
     - 72% / 67% (12.2% / 7.7%)
     - 76% / 73%
     - 68% / 67%
   * - M2 0.65, M3 0.5, M4 0.3, M5 to M7 0.15
     - 3,870
     - 72% / 65% (19.2% / 11.9%)
     - 82% / 78%
     - 78% / 70%

The medians are of each layer's capacity after its share is held back. With half of M2 held back, M2 carries about
a third of its tracks against a little over half at 0.3, and M6 and M5 take the difference; holding back 65% of M2
pushes the pins' own short wires off it and the overflow rises again. The flow now holds back the first set
(``flow/route_layers.tcl``), in the global route stage, the trial route, the clock report and the ECO stage. The
detailed router still routes signals on M2 to M7.

Global route stage
------------------

``make global_route`` on twelve threads with the shares by layer (commit ``834d211``), from the post-tree database
of this build:

.. code-block:: text

   Total wire overflow:   1565
   worst slack max -484.54
   tns max -60548.42
   worst slack min -3.10
   [INFO RSZ-0038] Inserted 1506 buffers in 876 nets.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   worst slack max -5.36
   tns max -23.22
   worst slack min 5.17

.. list-table:: Global route stage, flat 0.3 against shares by layer
   :header-rows: 1

   * - Figure
     - 0.3 on M2 to M7 (base_route_02 and this build)
     - shares by layer
   * - CUGR wire overflow
     - 2,585
     - 1,565
   * - setup before repair, TNS
     - -541 ps, -133.0 ns
     - -485 ps, -60.5 ns
   * - setup and hold after repair
     - -11.0 ps, +4.3 ps
     - -5.4 ps, +5.2 ps
   * - M2 north / south, median (cells over)
     - 78% / 73% (15.8% / 8.6%)
     - 71% / 67% (12.0% / 7.2%)
   * - M2 in the bands' middle, x 60 to 180 um, north / south
     - 93% / 85% (31.0% / 16.4%)
     - 88% / 80% (23.5% / 14.1%)
   * - M4 north / south
     - 76% / 73% (7.2% / 4.1%)
     - 76% / 73% (5.5% / 3.6%)
   * - M6 north / south
     - 64% / 63%
     - 68% / 66%

The band figures are the medians of the global-route cells wholly inside each band, from the congestion tables that
the stage writes (``reports/11_congestion_M*.csv``), with the macro row at y 34.56 to 118.56 um. The overflow is
40% lower and the timing on the routed estimates better, since more of the long wires lie on the upper layers, but
the bar of zero overflow is still not met: the middle of both bands stays over capacity on M2, where the cells' own
pins are reached. ``base_route_03_congestion_M2.png`` is the M2 map of this route.

Detailed route
--------------

``make detail_route NUM_CORES=12 DRT_END_ITERATION=15`` from the global route stage above. The route was stopped
during its twelfth pass, 2 h 40 min after it started, because the passes had slowed to 18 to 20 minutes and the
remaining four would not have left time for the ECO stage and a sign-off run in this session; no routed database
was written. The markers after each pass, with the first seven passes of run base_route_02 (flat 0.3) beside them:

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - Shares by layer (this run)
     - Minutes
     - Flat 0.3 (base_route_02)
   * - 0
     - 50,497
     - 18
     - 79,001
   * - 1
     - 17,785
     - 20
     - 28,676
   * - 2
     - 16,004
     - 15
     - 25,654
   * - 3
     - 7,177
     - 12
     - 14,316
   * - 4
     - 5,870
     - 9
     - 12,500
   * - 5
     - 4,815
     - 9
     - 11,638
   * - 6
     - 4,456
     - 9
     - 10,898
   * - 7
     - 4,147
     - 7
     - 
   * - 8
     - 3,923
     - 10
     - 
   * - 9
     - 3,494
     - 18
     - 
   * - 10
     - 2,417
     - 20
     - 

Pin access took 7 minutes more, and the peak memory was 16.3 GB. The shares by layer took the markers of every pass
to 40% to 60% of the flat route's, and pass 6 ended with 4,456 against 10,898.

Where the markers are
^^^^^^^^^^^^^^^^^^^^^

The router's report after pass 10 (``reports/12_route_drc.rpt-10.rpt``, 2,417 markers) by type, layer and place:

.. code-block:: text

   Lef58EolKeepOut 964, Short 602, Metal Spacing 235, Lef58SpacingEndOfLine 223, Rect Only 183,
   Lef58CutSpacingTable 138, Recheck 42, Cut Short 30
   M2 922, M3 380, M4 759, M5 168, M6 13, M7 6, V2 22, V3 88, V4 56, V6 2, M1 1
   north band 2,303, south band 105, macro row 9
   north band by x (10 um bins from x = 90): 424, 90, 456, 1,089, 154; at most 18 a bin elsewhere
   north band by y (5 um bins from y = 120): 271, 1,479, 520; at most 21 a bin above y = 135

All but 114 markers lie in one patch of the north band, x 90 to 140 um and y 118.6 to 135 um: the band's bottom 16 um
above banks 2 and 3 and the pin channel between them (x 107.1 to 112.3 um). There the two banks' write buses turn
down into the channel across the band's horizontal wires. The south band, whose middle the global route also had
over capacity, is nearly clean, and so are the mouths of the other two channels (x 35.4 to 40.6 um and 178.8 to
184.0 um, at most 9 markers a bin).

Density cap at the channel mouths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The trial route of this build's placement (``make congestion TRIAL_STAGE=8_detail_place TRIAL_ROUTER=cugr``, shares
by layer, four threads) shows the same patch: 752 of wire overflow in all, and in the band's bottom 16 um at x 90 to
140 um a median M2 usage of 89% with 26.4% of the cells over, against 61% and 3.7% at the mouths of the other two
channels (x 20 to 55 and 165 to 200 um). ``MOUTH_DENSITY=0.4`` (``flow/global_place.tcl``) caps the cell density at
40% in a partial placement blockage 30 um wide and 12 um tall above each channel during global placement, and takes
the blockages away again before legalization (left in place, the legalizer's check failed on 82 tap cells under
them, DPL-0004). Placed again from the same grid database on twelve threads:

.. list-table:: CUGR at detailed placement, shares by layer
   :header-rows: 1

   * - Placement
     - Wire overflow
     - M2 in the patch, median (cells over)
     - M4 in the patch
     - M2 north band
     - setup after detailed placement
   * - as the flow places
     - 752
     - 89% (26.4%)
     - 89% (12.8%)
     - 
     - +1.9 ps
   * - ``MOUTH_DENSITY=0.4``
     - 924
     - 93% (30.6%)
     - 89% (15.2%)
     - 71% (9.5%)
     - +1.3 ps

The cap made the patch worse: the cells kept out of the mouths went beside them, and the wires that join them
still cross the patch, now longer. The option stays in the flow, off by default. The patch's wires are the banks'
write buses turning down into the middle channel under the band's traffic; what takes wire out of it is a change in
where those buses start or which channel they use, which is a floorplan or RTL change for a later pass.

Next
----

No routed database of the current flow exists, so the newest sign-off figures remain those of run base_route_02.
The next pass starts from the shares by layer, needs a detailed route of about four hours on twelve threads at the
rate of this one (or a change that clears the patch above banks 2 and 3 first), and then the ECO stage's repair,
which has not been run yet.
