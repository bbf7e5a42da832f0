Fourth full pass of the base revision: the route of run base_route_03 finished in stages
========================================================================================

This run takes the global route stage of run base_route_03 (build of commit ``834d211``, RTL ``5922ca4``, 1,565 of
CUGR wire overflow, setup -5.4 ps and hold +5.2 ps on global-route parasitics) through the detailed route, the ECO
stage, the final database and a full sign-off run. The scripts of every stage up to the global route are those of
run base_route_03: the options added since (``MOUTH_DENSITY``, ``CAPTURE_SOUTH``) are off by default and leave the
flow's default path unchanged, so the stage databases stand for the committed flow.

The detailed router writes no database until its last pass, and a session's runs end at its stop, so the route is
run in stages that each write a database: ``make detail_route`` with ``DRT_END_ITERATION`` set, and then the ECO
stage, whose own detailed route starts from the routed wires and goes on clearing the markers that remain.

Placement trials
----------------

The trials were placed again from this build's grid database (``5_pdn``) and routed globally with CUGR at the flow's
shares by layer (``make congestion TRIAL_STAGE=8_detail_place TRIAL_ROUTER=cugr``). ``flow/congestion.tcl`` now also
prints the figures of the patch where run base_route_03's markers lay (the north band's bottom 16.44 um at x 90 to
140 um) beside the same strip at the other two channels' mouths (x 20 to 55 and 165 to 200 um).

Capture slots in the south band
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Left free, the placer put 3,716 of the 4,632 capture-slot registers of the six banks in the north band, beside the
strip path that feeds them (by bank, 636, 774, 618, 609, 538 and 541 north; 138, 0, 153, 162, 233 and 230 south).
``CAPTURE_SOUTH=3`` holds bank 3's capture slots and learn selects (792 registers) spread under bank 3 in the south
band, places the rest again around them and releases them, so that bank 3's write data enters the middle channel
from the south mouth.

.. code-block:: text

   as the flow places    Total wire overflow:   752
   M2   patch   89% median, 26.4% over 100%  mouths   61% median,  3.7% over 100%
   M4   patch   89% median, 12.8% over 100%  mouths   71% median,  1.1% over 100%

   CAPTURE_SOUTH=3       Total wire overflow:   985
   M2   patch   94% median, 37.1% over 100%  mouths   59% median,  2.3% over 100%
   M4   patch   91% median, 20.3% over 100%  mouths   70% median,  0.9% over 100%

The patch became worse, not better, with 792 registers fewer in it: the placer filled the room with other cells,
and the header bus now also runs down to the south band. The write buses are not what fills the patch. The option
stays in the flow, off by default.

What crosses the band's middle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make band_cut`` (``scripts/band_cut.tcl``) counts the nets whose pins lie wholly in the north band on both sides of
a line, and charges each to the register or port that starts it (through repair buffers). On this build's placed
database (``8_detail_place``):

.. code-block:: text

   nets crossing x = 60 um in the north band: 943
   nets crossing x = 115 um in the north band: 1390
   nets crossing x = 175 um in the north band: 978

.. list-table:: Crossing nets by start, north band
   :header-rows: 1

   * - Start
     - x = 60 um
     - x = 115 um
     - x = 175 um
   * - ``u_strip_aligner.u_input_skid.output_data``
     - 425
     - 468
     - 350
   * - unnamed logic
     - 128
     - 257
     - 178
   * - ``u_regs.static_row_word``
     - 177
     - 244
     - 139
   * - ``u_regs.sid_entry``
     - 40
     - 124
     - under 10
   * - ``u_regs.event_counter``
     - 44
     - 36 (and 15 from its clock gates)
     - under 10
   * - ``u_hcache_post.bank_stage`` capture and learn select
     - 70
     - 93
     - 99

The middle carries about 430 more crossing nets than either side. The net_rx input stage's 288 registers at the west
edge feed the whole band (their sinks lie between x 12 and 186 um, median 71 um), but the same bus crosses all
three lines. The excess at the middle comes from the register file: the static rows, SID entries and event counters
of ``u_regs`` (1,312 registers) sit at x 60 to 140 um in the band, their loads mostly in its upper half (y 136 to 148 um), beside the register ring's pins on the
north edge, and their values and selects fan out both ways. The same stretch of band also holds the capture slots of
banks 2 and 3 and the middle channel's mouth. The register file's placement is the lead for the next pass.

Event counters at the band's east end
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first step on that lead is an option that the flow already has: ``COUNTER_ANCHOR=1`` holds the 512 event-counter
registers in the north band east of bank 5 (x 186 to 241 um) during global placement, as run base_groute_03 tried
under the flat 0.3. Placed again on one thread (the other figures of this record are from placements on eight and
three threads, so a part of the difference may come from the thread count):

.. code-block:: text

   COUNTER_ANCHOR=1      Total wire overflow:   1370
   M2   patch   93% median, 31.7% over 100%  mouths   72% median, 13.2% over 100%
   M4   patch   89% median, 14.4% over 100%  mouths   79% median,  6.5% over 100%
   M2   north   75% median, 13.0% over 100%  ...  south   67% median,  6.5% over 100%

Setup after detailed placement was +0.04 ps. The counters' 512 registers at the east end left the patch as it was
and loaded the east channel's mouth (13.2% of M2 cells over against 3.7%), since their incrementers and the read
multiplexer stay joined to the rest of the register file in the middle. Moving one group of registers by hand has now
failed three times (the columns of run base_lever2_01, bank 3's capture slots, the counters); the register file's
traffic has to be taken out of the band at its source, in the RTL or the pin plan, which is a change for a pass with
its own design review.

Detailed route
--------------

``make detail_route NUM_CORES=14 DRT_END_ITERATION=9`` from the global route stage of run base_route_03. The router
ran ten passes (iterations 0 to 9: it stops after the pass whose number exceeds the cap) and wrote
``12_detail_route``. Every pass ended with the same markers as run base_route_03 on twelve threads, so the router
repeats exactly across these thread counts:

.. list-table:: Router markers after each pass, fourteen threads
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 50,497
     - 15
   * - 1
     - 17,785
     - 17
   * - 2
     - 16,004
     - 12
   * - 3
     - 7,177
     - 12
   * - 4
     - 5,870
     - 7
   * - 5
     - 4,815
     - 6
   * - 6
     - 4,456
     - 6
   * - 7
     - 4,147
     - 7
   * - 8
     - 3,923
     - 10
   * - 9
     - 3,494
     - 16

Pin access took 9 minutes and the passes 108, with a peak of 15.8 GB; the route has 996,663 um of wire and 966,357
vias. Of the 3,494 markers (``reports/12_route_drc.rpt``), 3,174 lie in the patch above banks 2 and 3 (x 90 to 140
um, y 118.56 to 135 um), 152 elsewhere in the north band, 156 in the south band and 12 over the row; by type
Lef58EolKeepOut 1,390, Short 992, Lef58SpacingEndOfLine 313, Metal Spacing 290, Lef58CutSpacingTable 232; by layer M2
1,143, M4 1,143, M3 634, M5 219.

ECO stage
---------

Timed with the routed wires extracted (``flow/eco.tcl``, slow and fast corners together):

.. code-block:: text

   ECO before:
   worst slack max -82.02
   tns max -2051.04
   worst slack min -1.61
   tns min -1.90

The repair took setup to +0.64 ps on 142 endpoints (22 cells resized, 20 of them to another Vt, one buffer, one pin
swap) and hold to +2.18 ps with six hold buffers, on the repaired nets' estimated parasitics, and moved 28 cells by
at most 0.5 um. The first attempt then stopped with a segmentation fault in ``CUGR::updateDbCongestion`` when the
incremental global route was ended with ``-use_cugr``; the incremental route is FastRoute's from its start, and it
now ends with FastRoute too. The 71 nets of the changed cells lose their wires and are routed again by the detailed
router, which starts from the routed wires: its first three passes route only nets without wires, and the later
passes go on clearing the markers that remain.
