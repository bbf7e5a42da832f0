Seventh pass of the masq revision: less logic under the middle mouth
===================================================================

Runs masq_route_04 to masq_route_06 left the masq revision's router markers under the south mouth of the channel
between banks 2 and 3, where the read data of both banks and the read chain's links leave the channel. The base's
funnel and padding did not clear them (run masq_route_05): the masq band there holds 13.5% more cell area than the
base's, and the crowd moved to the funnel's sides. This run asks whether less logic in the band under the mouth
does. Two trials were placed and routed globally side by side from the same floorplan, the current RTL with the masq
patch (``8806d73`` and ``eco/masquerade``), flow of commit ``8b021fd``, base outline from the final database of run
base_route_12, synthesis to grid reused from run masq_route_05 (same sources and scripts, same outline text):

* ``masq_route_07a`` (four threads): ``MOUTH_BOX="96 20 124 34.56"`` and ``MOUTH_BOX_DENSITY=0.45``, a cap of 45% on
  the cell density during global placement in the box under the mouth, the funnel's sides and the rows below it;
* ``masq_route_07b`` (three threads): the same cap, and ``FIFO_HOLDOUT=20``, which holds the restore FIFO entry
  registers that the placer put in the box's rows beside it, spread in order over 20 um on each side, while the rest
  is placed again around them.

The placer's results are the same at three and four threads up to the hold-out, as the logs show.

Placement
---------

Cells under the mouth at detailed placement (``8_detail_place``), as cell area over box area, FIFO entry registers
and signal pins per um2; the mouth is x 100 to 120 um, y 26 to 34.56 um (the funnel's 31.8 um2 included), below it x
96 to 124 um, y 20 to 26 um:

.. list-table::
   :header-rows: 1

   * - Box
     - base_route_12
     - masq_route_05
     - masq_route_07a
     - masq_route_07b
   * - mouth
     - 43%, 29, 11.3
     - 50%, 23, 12.3
     - 21%, 0, 6.2
     - 20%, 0, 6.1
   * - below
     - 68%, 155, 12.0
     - 62%, 169, 13.0
     - 33%, 43, 6.0
     - 31%, 41, 6.0
   * - x 80 to 96 um, y 20 to 34.56 um
     - 58%, 58, 11.9
     - 62%, 59, 12.4
     - 62%, 8, 12.8
     - 62%, 28, 12.5
   * - x 124 to 140 um, y 20 to 34.56 um
     - 62%, 155, 11.3
     - 65%, 109, 12.7
     - 63%, 136, 13.0
     - 55%, 134, 10.7

.. code-block:: text

   masq_route_07b  FIFO_HOLDOUT: 220 FIFO entry registers held within 20 um beside MOUTH_BOX
                   worst slack max 0.61                      (detailed placement; 07a 1.32, masq_route_05 1.43)
                   core_clk at slow: 17968 registers, 345.6 to 369.0 ps, skew 23.4 ps   (after hold repair)
                   [INFO RSZ-0032] Inserted 1410 hold buffers.   (07a 1699)

Global route
------------

Overflow and the global route's usage under the mouth (median, largest and cells over capacity, of 540 and 550
cells), from the stage's congestion maps:

.. list-table::
   :header-rows: 1

   * - Figure
     - base_route_12
     - masq_route_05
     - masq_route_07a
     - masq_route_07b
   * - CUGR wire overflow
     - 204
     - 798
     - 693
     - 621
   * - M2, mouth
     - 81%, 148%, 54
     - 88%, 283%, 138
     - 88%, 138%, 92
     - 86%, 222%, 76
   * - M2, below
     - 75%, 182%, 45
     - 89%, 260%, 144
     - 86%, 215%, 116
     - 85%, 240%, 102
   * - M4, mouth
     - 83%, 112%, 24
     - 89%, 126%, 76
     - 86%, 116%, 55
     - 83%, 107%, 26
   * - M4, below
     - 81%, 109%, 9
     - 89%, 122%, 99
     - 87%, 138%, 69
     - 85%, 125%, 43
   * - setup, hold after the stage's repair
     - +4.94, +5.05 ps
     - -3.86, +5.05 ps
     - +3.98, +4.12 ps
     - +0.44, +5.21 ps

Both trials ease the mouth; with the FIFO entries held out, every count of cells over capacity falls further and the
overflow falls to 621, though one M2 cell under the mouth stands at 222%. The masq band stays fuller than the base's
everywhere (the congestion map of M2 is hotter over the whole south band from x 40 to 140 um), and the overflow stays
three times the base's. Trial b went on to the detailed route (seven threads, ``DRT_END_ITERATION=25``), and its
options are the masq revision's placement from commit ``e38b666`` (``mk/masq_place.mk``).

Detailed route
--------------

``make detail_route REVISION=masq NUM_CORES=7 DRT_END_ITERATION=25`` on trial b's global route, beside the base's
route and sign-off, ended with no marker after 22 passes in 2 hours 13 minutes (peak 15.0 GB), the first masq route
to do so. Markers after each pass, against the earlier masq routes:

.. code-block:: text

   masq_route_07b 51703 12968 11236 1817 768 458 331 233 159 121 12 12 3 3 2 2 1 1 1 1 1 0
   masq_route_05  50367 10961 10290 2555 1594 1366 1160 1063 990 926 593 460 444 414     (stopped)
   masq_route_04  48386 11124  9497 2443 1523 1253  989  674 624 563 358 252 206 113 45  (cap)

From the fourth pass on the route ran well ahead of both, with 159 markers after pass 8 against 624 and 990.

ECO stage, views and the project's scripts
------------------------------------------

``make views REVISION=masq NUM_CORES=8`` ran the ECO stage, the final database, the GDS and the hand-off views from
the routed database (flow of ``8b021fd``). The ECO stage's Vt swaps do not close setup:

.. code-block:: text

   worst slack max -80.60                      (extracted routed database, before repair)
   [INFO RSZ-0051] Resized 35 instances: 0 up, 0 up match, 0 down, 35 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO slew: 15 pins over the slew limit before
   ECO slew: 3 drivers swapped to a faster Vt, 10 pins over the slew limit after
   worst slack max -26.19                      (3 endpoints, worst u_strip_aligner.rotated_data_q[79]/D)
   worst slack min 1.69

The global route stage's repair left +0.44 ps of setup on its estimate, against +3.98 ps in trial a and +4.94 ps in
the base, and the routed wires took 81 ps from it; the ECO stage swaps Vt only, so the last 26 ps and ten slew pins
stay open.

On the final database, run from commit ``8b021fd`` (the floorplan check from ``43f85ed``):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 18209 scan flops on build/masq/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 64.4% (cells 12326 um2, ...), 56.7% at the floorplan      check_floorplan: passed (13_eco)
   CELL MIX PASS: SLVT share 8.5% of 69561 cells, at most 35.0%
   compare_pins: all 1285 pins equal in .../build_r12r/base/final.odb and .../build_m07b/masq/final.odb

The pins are equal to those of run base_route_12's final database and, in a second comparison, to those of run
base_route_13's. ``make clock_report`` on the extracted final database: core_clk skew 41.1 ps at SS and 37.4 ps at FF,
port registers within 14.2 ps of the mean at SS, clock pin slew 47.9 ps at TT, 1,639 tree cells, 1,467 hold buffers.
The macro clock leads at FF are 42.8 to 45.9 ps on the six data banks and on tag RAM 1's write clock, and over design
review R10's 50 ps on three tag RAM clocks: 55.0 ps (tag RAM 0 read), 53.3 ps (tag RAM 0 write) and 50.4 ps (tag
RAM 1 read).

Sign-off
--------

``signoff run signoff/recanati_sfp.toml -D revision=masq --record -j 4`` on the final database (configuration of
commit ``66421fd``, written to ``runs/signoff.csv``):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row recanati_sfp-masq:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row recanati_sfp-masq:routing: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 10 pins over; worst u_strip_aligner.hash_first_data[79]$_DFF_P_/D 0.8229 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.026188 ns (at least 0), u_strip_parser.b_version_ok$_DFFE_PP_/QN to
           u_strip_aligner.rotated_data_q[79]$_DFF_P_/D; 3 of 38414 endpoints miss, by 0.05595 ns in all
   SIGNOFF FAIL recanati_sfp-masq (not signed off): 25 passed; failed: routing, lvs, slack; open: electrical

Routing and LVS pass: they fail only on their pending rows, which are removed, as is the floorplan check's row. DRC,
IR, frozen pins and outline, gate-level simulation, bench, coverage and mutants pass. What is left is one net: the
slew misses and the setup miss all end at bit 79 of the strip path's rotator output and hash registers, whose net
reaches its pins at 0.82 ns of slew. Its route and driver have not been read yet. Hold is +1.7 ps at sign-off; power 80.8 mW on the workload;
the bench measures 10 and 10 cycles of latency and 256 Gb/s both ways.
The new pending rows are ``recanati_sfp-masq:slack``, ``recanati_sfp-masq:electrical`` (reworded) and the project
row ``masq_macro_clock_lead``.

Result
------

The density cap and the FIFO hold-out under the middle mouth clear the masq revision's routing: the first masq route
with no marker, LVS clean, in the base outline with every pin equal to the base's. The masq sign-off is open on one
net's slew and a 26 ps setup miss through it, and on three tag RAM clock leads over 50 ps at FF.
