Sixth full pass of the base revision: port buffers and the static row copies
============================================================================

This is the first full run of the RTL with the static row register kept as a copy at each pin channel (RTL
``246295b``, plan, Static row copies), and the first with a buffer at every port. The flow is that of commit
``ad8c9e9``, from the floorplan on, with every stage on eight threads up to the global route and the detailed route
on ten. The remote registers (run base_sid_01) were merged while it ran and are not in it.

Port buffers
------------

Run base_route_05 left 227 ports meeting logic with no buffer between, which fails sign-off's electrical check. The
flow had no port buffering, and where a buffer stood at a port, logic gates often stayed on the port's net
beside it. The resize stage now runs ``buffer_ports`` on inputs and outputs before any repair, while the
scan enable's case analysis is lifted (``buffer_ports`` skips an input under case analysis). The clock ports are left
to the tree.

.. code-block:: text

   [INFO RSZ-0027] Inserted 643 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 637 BUFx2_ASAP7_75t_L output buffers.
   port buffers: every port but the clocks meets a buffer

Each later stage counts the ports that meet logic without a buffer (``unbuffered_ports`` in ``flow/common.tcl``).
The count was 1,176 on the detailed placement of the flow before the change. On the first attempt it found 11 after
the tree: the scan restitch, which orders the chains by clock leaf after the tree, joined the first and last flop of
each chain to the scan ports themselves and left the ports' buffers out. The restitch now starts each chain behind
the input port's buffer and ends it ahead of the output port's, and the count is 0 after the tree and after the
global route.

Placement, tree and global route
--------------------------------

.. code-block:: text

   core_clk at slow: 15889 registers, 347.0 to 370.9 ps, skew 23.9 ps
   [INFO RSZ-0032] Inserted 943 hold buffers.
   Total wire overflow:   964
   worst slack max -20.02
   tns max -102.52
   worst slack min 5.06
   port buffers: 0 ports meet logic with no buffer between

The tree needed 943 hold buffers against 1,589 in run base_route_03, since the port buffers now carry the input
ports' hold. The CUGR overflow at the global route stage fell from 1,565 to 964 (909 on the first attempt, whose
restitch differed). The repair at global route reached +5.2 ps on the router's estimate, and the incremental route
that follows it left setup at -20.0 ps on the routed guides. That was judged near enough to start the detailed
route, since the ECO stage's Vt swaps closed -82 ps after the detailed route of run base_route_04.

The masq revision to global route
---------------------------------

The masq revision was taken through the same flow on four threads to its global route (RTL ``246295b`` with the masq
patch, floorplan from the final database of run base_route_05), to see the port buffers and the static row copies
on the larger netlist. It was not routed in detail.

.. list-table::
   :header-rows: 1

   * - Figure
     - masq_route_01
     - this run
   * - hold buffers after the tree
     - 1,917
     - 1,470
   * - core_clk skew at SS, placement parasitics
     - 32.7 ps
     - 21.3 ps
   * - CUGR wire overflow, global route stage
     - 3,747
     - 2,674
   * - setup and hold after repair, global-route parasitics
     - +4.5 ps, +5.1 ps
     - -25.9 ps (TNS -81 ps), +5.2 ps
   * - ports meeting logic without a buffer
     - 113 at sign-off (masq_route_02)
     - 0

The ECO stage's rerouting path
------------------------------

The full ECO path (``ECO_REPAIR=full``) was tried again on a copy of the routed database of run base_route_04, on four
threads, with every net's guides kept and put back on the nets that no change touched, the unchanged cells locked
through legalization, and port buffers by ``insert_buffer``. Repair, legalization, the incremental global route and
pin access now run to the end (on estimated parasitics: setup +0.84 ps, hold +2.18 ps, 821 new or resized cells,
1,659 nets to route again, no pin outside its guides and no DRT-1231), but the detailed router's first pass counted
1.65 million violations at 30% and was stopped twice.

The cause is the extraction at the start of the stage, which times the routed database before repair. A check of the
router's rules on one 40 x 30 um window of the untouched routed database found 34 markers as read, 34 after pin
access and 60,530 after ``extract_parasitics`` in the same session, from nets that no repair touched. The Vt mode
escapes it only because it writes its swaps on a second copy of the routed database. The fix, timing the database
before repair from a SPEF written in a session of its own, was then tried in a scratch copy of the stage on six
threads (the SPEF of the same database, read with ``read_spef -corner`` for each corner, gave the same -82.02 ps and
-1.61 ps as the extraction). The detailed router's first pass then counted 3,869 violations at 30% instead of 1.65
million, and ended with 10,415, against the 3,494 markers of the route before the ECO, with 1,659 nets to route
again. That confirms the cause. The second pass ended with 3,703 markers, and the trial ran to its end in 58 minutes:

.. code-block:: text

   ECO: 3703 router markers after the route
   ECO after:
   worst slack max -119.65
   tns max -40308.98
   worst slack min 1.45

Hold was repaired, but setup on the extracted route fell from -82 ps to -120 ps, against +0.84 ps on the repair's
own estimate. The paths behind that were not read. The 722 port buffers, which that copy of the stage adds on a
database routed without them, and the 1,659 rerouted nets are the first suspects. The script is not in
``flow/eco.tcl``, so the stage still repairs by Vt swaps alone.

Detailed route
--------------

``make detail_route NUM_CORES=10 DRT_END_ITERATION=7``, eight passes from the global route above, took 85 minutes of
passes after 7 minutes of pin access, with a peak of 14.7 GB. Every pass ended with fewer markers than the same pass
of run base_route_04:

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - base_route_04
     - base_route_06
   * - 0
     - 50,497
     - 42,777
   * - 1
     - 17,785
     - 10,890
   * - 2
     - 16,004
     - 10,481
   * - 3
     - 7,177
     - 3,104
   * - 4
     - 5,870
     - 1,769
   * - 5
     - 4,815
     - 1,351
   * - 6
     - 4,456
     - 989
   * - 7
     - 4,147
     - 909

Of the 909 markers left (``reports/12_route_drc.rpt``), 457 lie in the patch above banks 2 and 3 (x 90 to 140 um, y
118.56 to 135 um), against 3,174 after ten passes of run base_route_04, 156 elsewhere in the north band, 251 in the
south band and 45 over the row. By type they are Lef58EolKeepOut 281, Rect Only 267, Short 160 and Metal Spacing 73,
and by layer M4 272, M2 241, M5 181 and M3 168. The route has 932,017 um of wire and 938,927 vias (996,663 um and
966,357 in run base_route_04). It was stopped after eight passes for time.

ECO stage and sign-off
----------------------

The ECO stage in its default Vt mode took setup from -76.5 ps to -0.52 ps on the extracted routed wires with 85 swaps.
Hold needed no swap.

.. code-block:: text

   ECO before:
   worst slack max -76.48
   tns max -1795.80
   worst slack min 3.47
   ECO hold: 0 cells swapped to a slower Vt
   worst slack max -0.52
   worst slack min 3.47
   ECO: 85 cells swapped to another Vt, each with the same size and pin shapes (reports/13_eco_swaps.txt); 0 nets of two or more pins without wires after the swaps

``make eco final views``, then ``signoff run signoff/recanati_sfp.toml -D revision=base --record``, both from a
checkout of commit ``ad8c9e9``. Sign-off timed setup at +2.0 ps (SS) and hold at +3.5 ps (FF), and the slack check
passed in every mode and corner. Its first run ended SIGNOFF FAIL for that reason alone, since the pending row of the
slack check no longer had a miss under it. The row was removed and the run repeated with ``-j 6``, which is the one
recorded in ``runs/signoff.csv``:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 484 s
   OPEN  electrical   7 of 13 items passed, 615 s
   OPEN  routing      4 of 32 items passed, 1463 s
   OPEN  drc          3 of 12 items passed, 2336 s
   SIGNOFF OPEN recanati_sfp-base (not signed off): 24 passed; open: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical leaves 188 slew misses at SS. 45 of them are SE pins of clock gates on the scan enable's tree, whose case
analysis hid them from the repair at global route, and the rest lie on nets of the patch and the routed detours. The
global route stage now lifts that case analysis around its repair, as the resize stage does. Every port meets a
buffer, so the port check passes.

The project's scripts pass on this final database: ``scripts/scan_shift`` (16 chains, 16,130 scan flops), the
gate-level four-state reset check (3,311 core and 327 ring cycles), the floorplan check on ``13_eco`` (55.8% of the
core less the macros), ``make cell_mix`` (8.6% SLVT of 59,699 cells) and ``make clock_report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - base_route_05
     - base_route_06
   * - setup at SS, sign-off
     - +0.64 ps
     - +2.0 ps
   * - hold at FF, sign-off
     - -0.61 ps (1 endpoint)
     - +3.5 ps
   * - slew misses at SS
     - 247
     - 188
   * - ports meeting logic unbuffered
     - 227
     - 0
   * - router markers (sign-off's count)
     - 3,494 (3,465)
     - 909 (877)
   * - shorts traced in the GDS
     - 82
     - 57
   * - DRC rules beyond a stock block's
     - 12
     - 9
   * - core_clk skew at SS and FF, extracted
     - 43.2 ps, 38.3 ps
     - 37.2 ps, 30.9 ps
   * - clock pin slew at TT
     - 40.6 ps
     - 43.8 ps
   * - macro clock lead at FF
     - 39.3 to 51.5 ps
     - 36.1 to 45.0 ps
   * - hold buffers in the final database
     - 1,611
     - 966
   * - cells in the final database
     - 58,577
     - 59,699
   * - power on the workload
     - 79.1 mW
     - 79.3 mW

The merged RTL, routed
----------------------

The RTL with the remote registers (``8806d73``) was taken through the same flow on four threads into its own build
folder, up to the global route stage, as the start of the next full pass (run base_route_07):

.. code-block:: text

   core_clk at slow: 16051 registers, 349.4 to 370.9 ps, skew 21.6 ps
   [INFO RSZ-0032] Inserted 1165 hold buffers.
   port buffers: 0 ports meet logic with no buffer between
   Total wire overflow:   213
   worst slack max -5.60
   worst slack min 5.02

These are the lines of the global route stage with the scan enable's case analysis lifted around its repair (on its
first run, without that, setup was -6.77 ps with the same overflow). The CUGR overflow at the global route stage is 213, against 964 above on the RTL before the change, so the bar of
zero overflow is still not met. Its detailed route, ``make detail_route NUM_CORES=8 DRT_END_ITERATION=7`` in the same
build folder, ran eight passes in 74 minutes after pin access, with a peak of 14.1 GB:

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - base_route_06
     - base_route_07
   * - 0
     - 42,777
     - 34,298
   * - 1
     - 10,890
     - 6,032
   * - 2
     - 10,481
     - 4,643
   * - 3
     - 3,104
     - 1,123
   * - 4
     - 1,769
     - 753
   * - 5
     - 1,351
     - 519
   * - 6
     - 989
     - 467
   * - 7
     - 909
     - 394

Of the 394 markers left, 9 lie in the patch above banks 2 and 3 (457 in run base_route_06), 134 elsewhere in the
north band, 211 in the south band and 40 over the row; by type Rect Only 255, Lef58EolKeepOut 75 and Short 22. The
route has 872,691 um of wire. The remote registers cleared the patch, and what is left is spread over both bands.
The ECO stage, the final database and sign-off were not run on this route.
