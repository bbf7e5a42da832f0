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

The full repair (``ECO_REPAIR=full``: every move, legalization of the new and resized cells, the changed nets routed
again) took setup to +0.64 ps on 142 endpoints (22 cells resized, one buffer, one pin swap) and hold to +2.18 ps with
six hold buffers, on the repaired nets' estimated parasitics, and moved 28 cells by at most 0.5 um. It then failed
twice:

- with ``global_route -end_incremental -use_cugr``, a segmentation fault in ``CUGR::updateDbCongestion``; the
  incremental route is FastRoute's from its start, so it now ends with FastRoute;
- with FastRoute, the incremental route ended, but it rewrote the guides of nets that it had not routed: the
  detailed router found 16,753 pins outside their guides and 629 nets whose wires did not join their pins, and
  stopped with a segmentation fault in its first pass.

The stage therefore repairs setup by Vt swaps only by default (``ECO_REPAIR=vt``). ASAP7's L, R and SL cells of one
function share their size and pin shapes, so a swap keeps the routed wires valid and moves nothing. Two more faults
were found on the way. A swap marks the cell's nets dirty for the global router, which stopped with a segmentation
fault in ``addDirtyNet`` unless an incremental route had been started; and with one started, the router took the
wires off every net on a swapped cell. The sign-off run on that first database found 215 nets open and without
parasitics (each of the eight inspected had a swapped cell on it, and had wires in the routed database), and was
stopped. The repair now only chooses the swaps; the
stage then makes them on a second copy of the routed database that no router watches, checks that no cell was added,
removed or moved and that each swap kept the cell's size and pin shapes, counts the nets of two or more pins left
without wires (none), and writes that copy. The swaps are listed in ``reports/13_eco_swaps.txt``.

.. code-block:: text

   ECO: 86 cells swapped to another Vt, each with the same size and pin shapes (reports/13_eco_swaps.txt);
   0 nets of two or more pins without wires after the swaps

The repair's own figure after the swaps was +0.09 ps of setup (+1.03 ps when the stage timed the extracted wires
again before the wires were found missing, and so not a valid figure); the sign-off run below times the result.
Hold is not repaired in this mode, and the route's 3,494 markers stand.

Final database and sign-off
---------------------------

``make final views``, then ``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 10`` (37 minutes)
on ``build/base/final.odb``. It ends SIGNOFF OPEN: 23 checks pass, and routing, DRC, LVS, slack and electrical stay
open with their pending rows.

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 247 pins over; worst u_hcache_tag.learn_word[39]$_DFF_P_/D 1.063 ns (at most 0.32)
         fail port_buffers: 227 ports meet logic with no buffer or pad between
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.00161 ns (at least 0), u_hcache_post.bank_stage[2].capture[2].whole.beat[193]$_DFF_P_/QN
              to u_hcache_post.bank_stage[2].capture[0].whole.beat[216]$_DFF_P_/SI; 3 of 33182 endpoints miss
   OPEN  lvs          6 of 7 items passed
         fail shorts: 82 shorts
   OPEN  drc          3 of 15 items passed
   OPEN  routing      4 of 36 items passed
   PASS  ir, clocks, power, gatesim, parasitics, equiv, mutants, coverage, bench, crossings, macros, grid, placement,
         size, structure, design, corners, sdc, exceptions, constrained, rtl, goals, lock
   SIGNOFF OPEN recanati_sfp-base (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical

.. list-table:: Sign-off figures, second and fourth passes
   :header-rows: 1

   * - Figure
     - base_route_02
     - base_route_04
   * - setup at SS
     - -171 ps (494 endpoints)
     - +0.6 ps
   * - hold at FF
     - -5.9 ps (4 endpoints)
     - -1.6 ps (3 endpoints)
   * - slew misses at SS
     - 277
     - 247
   * - router markers / sign-off routing violations
     - 10,898
     - 3,494 / 3,465
   * - shorts traced in the GDS
     - 159
     - 82
   * - database shapes missing from the GDS
     - 25
     - 0
   * - DRC items failing
     - 22 of 24
     - 12 of 15
   * - wire
     - 1,007,192 um
     - 996,664 um
   * - power on the workload
     - 79.1 mW
     - 79.1 mW
   * - IR drop, VDD / VSS
     - 0.92% / 0.74%
     - 0.92% / 0.74%

The DRC rules that fail lie mostly in the patch above banks 2 and 3 (M4 spacing and bends, M5 and V4 spacing); a few
wide-wire items on M6 and M7 lie in the bands' ends. On the same database the project's scripts pass: ``make
scan-shift`` (16 chains, 15,618 scan flops), ``make xcheck-netlist`` (3,311 core and 327 ring cycles), ``make check
CHECK_STAGE=13_eco``, ``make cell_mix`` (SLVT 9.0% of 58,577 cells) and ``make clock_report CLOCK_STAGE=final``:

.. code-block:: text

   corner slow: core_clk skew 43.2 ps, port registers 16.1 ps spread, clock pin slew 45.4 ps (typical 40.6 ps)
   corner fast: core_clk skew 38.3 ps, port registers -12.0 to +7.9 ps, clock pin slew 39.1 ps
   macro clock lead at FF: banks 39.3 to 44.3 ps, tag read clocks 39.5 and 40.7 ps, tag write clocks 51.5 and 48.1 ps
   clock tree cells 1450, clock gates 227, hold buffers 1611

Tag RAM 0's write clock leads by 51.5 ps at FF, 1.5 ps over the 50 ps of design review R10. ``runs/base_route_04_layout.png``
is the final database.

Next
----

- The patch above banks 2 and 3 is the one cause of the routing, DRC and LVS misses. Moving groups of registers
  during placement made it worse three times; the register file's crossing traffic has to come out of the band's
  middle at its source (RTL or pin plan, with a design review), judged with the trial route's patch figures and
  ``make band_cut``.
- The ECO stage needs a rerouting path that keeps the guides of untouched nets, for the hold and slew repairs.
- The detailed router can write a database after every pass (its ``snapshot`` debug switch); a long route can then
  be stopped at any pass.
