Eighth pass of the masq revision: slew after the global route, macro clock lead after the ECO
=============================================================================================

Run masq_route_07 (``runs/masq_route_07.rst``) was the first masq route to end with no router marker. Its sign-off
missed setup by 26.2 ps at SS on three endpoints and the slew limit on ten pins at SS, and ``make clock_report`` put
three tag RAM clock pins over design review R10's 50 ps lead at FF. This run reads the cause of each and puts a fix
of each into the masq revision's flow (commit ``5b7ae25``, ``mk/masq_route.mk``; the ECO options moved to ``mk/masq_eco.mk`` in a later
commit), tried on run masq_route_07's own
databases (the current RTL with the masq patch, flow of commit ``8b021fd`` with the placement options of
``mk/masq_place.mk``, base outline from run base_route_12). The base's fingerprints are unchanged.

Trials, each in a build folder of its own (not kept):

* ``masq_route_08g``: flow/global_route_masq.tcl from masq_route_07's ``10_cts_repair.odb``, four threads;
* ``masq_route_08e``: flow/eco_lead.tcl on masq_route_07's ``13_eco.odb`` (its ECO stage's Vt repair), four threads;
* ``masq_route_08r``: flow/eco_rebuffer.tcl and flow/eco_rebuffer_route.tcl on the database that ``08e`` wrote, four
  threads.

The slew misses
---------------

Of the ten pins over 0.32 ns at SS, two were the ends of one net and eight lay on three others:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Sinks
     - Pins' span
     - Routed path to the farthest sink
     - Worst slew at SS
   * - ``net8512`` (strip data bit 79, into ``rotated_data_q[79]`` and ``hash_first_data[79]``)
     - ``BUFx5_ASAP7_75t_SL``
     - 2
     - 130 um
     - 370 um
     - 0.823 ns
   * - ``net9031`` (``channel_stage[0].row_word[*].value[13]``)
     - ``BUFx3_ASAP7_75t_SL``
     - 8
     - 134 um (half perimeter)
     - 153 um
     - 0.336 ns
   * - ``fifo_read_data[123]`` (into ``payload_beat[123]``)
     - ``OR4x1_ASAP7_75t_SL``
     - 1
     - 84 um
     - 116 um
     - 0.329 ns
   * - ``net20359`` (into ``bank_stage[3].row_select[2]``)
     - ``BUFx8_ASAP7_75t_SL``
     - 3
     - 165 um (half perimeter)
     - 228 um
     - 0.325 ns

Strip data bit 79 is the cause of the setup miss as well: the failing path from ``u_strip_parser.b_version_ok`` ends
with 276 ps in that one wire. Its global route guides (read from ``11_global_route.odb``) run from the driver at
(92, 130) um down M5 to y 31 um, along M4 and M3 to the south edge, 96 um east on M2 at y 8 um, on M4 to x 213 um and
up M5 to the two flops at (213, 120) um; the detailed route kept to them (M5 215 um, M2 60 um, M4 53 um, M3 36 um,
163 vias). The global route stage's own closing report already read 0.81 ns of slew at the two flops:

.. code-block:: text

   masq_route_07 logs/global_route.log, after the stage's last incremental route
   worst slack max 0.44
   u_strip_aligner.hash_first_data[79]$_DFF_P_/D  320.00  807.68 -487.68 (VIOLATED)
   u_strip_aligner.rotated_data_q[79]$_DFF_P_/D  320.00  807.47 -487.47 (VIOLATED)

The stage repairs design and timing and then routes the repaired nets once more; that last incremental route took the
net round by the south edge, and nothing repaired after it. The stage's estimate on ``11_global_route.odb`` read
0.808 ns and 269 ps in the wire, against 0.823 ns and 276 ps extracted at sign-off, so the estimate was not at fault.

The other three nets were under the stage's 30% slew margin at the global route and came out 2% to 5% over the limit
once routed, with SLVT drivers that the ECO stage's Vt swaps could not strengthen further.

Global route: slew rounds (trial 08g)
-------------------------------------

flow/global_route_masq.tcl runs the base's stage and then, while its closing report lists a pin over the slew limit,
up to ``GRT_SLEW_ROUNDS`` (2) rounds of ``repair_design`` with the stage's margins, legalization and an incremental
route, setup repair without buffer removal and a last incremental route. The first try stopped in ``repair_design``
with RSZ-0074 on ``net12199``, a read chain link at the south edge whose route the incremental router had not restored
from its guides in the base's stage (GRT-0304, two of its nine pins uncovered); the script now holds such a net with
``set_dont_touch`` and runs the repair again.

.. code-block:: text

   masq_route_08g (four threads; up to the round it equals masq_route_07's stage: overflow 621, setup +0.44 ps)
   global route slew round 1: 2 pins over the slew limit: hash_first_data[79]/D rotated_data_q[79]/D
   global route slew round: repair_design stopped on net net12199 (RSZ-0074), which is held and skipped
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 9 nets.
   worst slack max 2.67
   worst slack min 5.21
   global route slew round 2: 0 pins over the slew limit
   global route slew rounds: 0 pins over the slew limit after

This trial was judged at the global route. It was not routed in detail: the masq half of the release build runs the
stage in full.

ECO: macro clock lead (trial 08e)
---------------------------------

From the repaired tree (placement parasitics, leads 36.5 to 44.2 ps at FF in ``logs/cts_repair.log``) to the
extracted final database, the tag RAMs' clock leads grew by 8.7 to 13.6 ps, and the data banks' by 2.7 to 7.0 ps.
Each macro clock pin hangs on a buffer of its own (``clock_macro_N``), so flow/eco_lead.tcl swaps that buffer's Vt
(SL, L, R: the same size and pins, so the wires stay) until the lead, measured as ``make clock_report`` measures it
with the fast corner alone on the wires extracted after the ECO stage, lies within 33 to 47 ps (R10's window less
``ECO_LEAD_MARGIN`` of 3 ps at each end):

.. code-block:: text

   masq_route_08e reports/13_eco_lead.txt (lead in ps at FF, before and after)
   u_hcache_tag.u_tag_ram_0.u_sram/rclk  clock_macro_7   BUFx8_ASAP7_75t_SL   BUFx8_ASAP7_75t_R    55.0  46.2
   u_hcache_tag.u_tag_ram_0.u_sram/wclk  clock_macro_8   BUFx8_ASAP7_75t_SL   BUFx8_ASAP7_75t_R    53.3  46.0
   u_hcache_tag.u_tag_ram_1.u_sram/rclk  clock_macro_9   BUFx6f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_R   50.4  42.6
   the other seven pins unchanged, 42.8 to 45.9 ps
   worst slack min 1.69 (fast corner, unchanged)

A trial session (not kept) measured the other flavours of every macro clock buffer: L takes 2.3 to 3.3 ps off the
lead and R 6.2 to 8.8 ps; the least hold slack at the inputs of any macro was 24.9 ps before the swaps.

ECO: a buffer halfway along the route (trial 08r)
-------------------------------------------------

flow/eco_rebuffer.tcl reads each net still over the slew limit at SS as a graph of its routed wires, finds the point
halfway along the path from the driver to the farthest sink, and puts a ``BUFx6f_ASAP7_75t_SL`` in the free sites
nearest it; the sinks beyond the point move to the buffer's new net. Both nets take the old net's guides, with a stack
of guides at the buffer and at the split point, and flow/eco_rebuffer_route.tcl routes them while every other net
keeps its wires:

.. code-block:: text

   masq_route_08r reports/13_eco_rebuffer.txt
   net                                      buffer          path_um split_um  moved   kept location_um
   net9031                                  eco_rebuffer_1    153.0     76.9      7      1 86.67 119.88
   net20359                                 eco_rebuffer_2    228.0    114.4      1      2 186.30 32.94
   u_restore_inserter.fifo_read_data\[123\] eco_rebuffer_3    116.0     58.1      1      0 107.84 28.89
   net8512                                  eco_rebuffer_4    370.0    185.3      2      0 149.15 8.10

The route of the split nets did not end clean. The detailed router stopped twice with DRT-1231 on a pin that no
split touched (``u_hcache_post.bank_stage[2].capture[0].whole.beat[245]`` D, then
``u_sid_table.address_word[13].value[23]`` D, each about 25 minutes into a four-thread attempt); the step took each
such net's wires off and started again, as the detailed route stage's rip-up rounds do. The third attempt ended its
passes with 275 markers: 138 shorts, 71 end-of-line keep-outs, 36 cut spacings and others, nearly all on the split
nets (65 on ``net20359``, 65 on ``eco_rebuffer_net_1``, 46 on ``net8512``, 35 on ``net9031``), where they cross
neighbouring wires along the old nets' corridors. Both split nets of each pair were given all of the old net's
guides, which doubles their demand in a corridor that held one net; splitting the guides at the buffer is the next
change. Its first rip-up round (88 nets) was stopped, so neither the step's timing after the route nor a sign-off
of this database was reached. The step is in the flow but left out of the masq revision's ``ECO_STEPS``.

.. code-block:: text

   masq_route_08r logs/eco_rebuffer_route.log (four threads)
   attempt 1, first pass:  Completing 30% with 90 violations
   [ERROR DRT-1231] Pin u_hcache_post.bank_stage\[2\].capture\[0\].whole.beat\[245\]$_DFF_P_/D does not have access point
   attempt 2, first pass:  Completing 80% with 275 violations
   [ERROR DRT-1231] Pin u_sid_table.address_word\[13\].value\[23\]$_DFF_P_/D does not have access point
   attempt 3, first pass:  Number of violations = 685
   attempt 3, last pass:   Number of violations = 275
   ECO rebuffer route: round 1 takes the wires off 88 nets that markers name

ECO: guides split at the buffer, and a new process for each restart (trials 08s, 08t, 08v)
-----------------------------------------------------------------------------------------

Two causes were tried apart, each on a copy of a database above, six threads:

* ``masq_route_08s``: 08r's rebuffered database (both nets of each pair with the old net's whole guides), with the
  wires of the two nets whose pins had stopped 08r's attempts (``net21521``, ``net9039``) taken off beforehand, so
  that the route ran without a restart. Its first pass ended with 410 markers (138 by 30% of it, as in 08r), so the
  restarts were not the first cause. It was stopped in its second pass.
* ``masq_route_08t``: flow/eco_rebuffer.tcl as changed here, on 08e's database. The old net loses its guides as well
  as its wires, and each net of a pair gets guides on the global route cells that its own part of the old wires runs
  through: the old net the driver's side up to the split point, the buffer's new net the far side, both with the
  stacks at the buffer and at the split point and the path between them, and a stack from M1 to M3 at each of its
  pins. The same four nets were split at the same points. Routed in a process of its own with ``net21521`` and
  ``net9039`` taken off beforehand and two passes (``-droute_end_iter 1``), it came to 386 markers after the first
  pass and 8 after the second, all eight at ``eco_rebuffer_3``'s pins (107.8, 28.9) um, where
  ``fifo_read_data[123]`` meets two read data wires of bank 2 on M2 to M4; 08r had 288 after its second pass.

.. code-block:: text

   masq_route_08t, one process, two passes (reports/route1_drc.rpt)
   [INFO DRT-0199]   Number of violations = 386.
   [INFO DRT-0199]   Number of violations = 8.
   1 Short, 1 Metal Spacing, 6 Lef58EolKeepOut, all within 0.5 um of (108.2, 29.4) um

The same 08t database routed by the step as it stood (restarts in one session) stopped on DRT-1231 at the same two
pins as 08r, and its third attempt began its first pass at the 364 markers that the second attempt had counted when
it stopped, and ended 64 passes at 365: a route started again in the same session keeps the stopped attempt's
markers, which the passes that follow do not clear. 08r's third attempt had begun at its second's 275 in the same
way. The step now stops on DRT-1231 after adding the pin's net to ``reports/13_eco_rebuffer_takeoff.txt``, and the
Makefile runs it again in a new process (up to six attempts), which takes the wires off every net of that list before
it routes.

.. code-block:: text

   masq_route_08t, restarts in one session (logs/eco_rebuffer_route_attempt_3.log)
   attempt 2, first pass:  Completing 80% with 364 violations
   [ERROR DRT-1231] Pin u_sid_table.address_word\[13\].value\[23\]$_DFF_P_/D does not have access point
   attempt 3, first pass:  Completing 10% with 364 violations (at its start)
   attempt 3:              Number of violations = 750, 372, 365, then 364 to the 64th pass

``masq_route_08v`` ran the step as the Makefile now runs it on 08t's rebuffered database: each attempt that DRT-1231 stopped added its
pin's net to the take-off list and the loop started a new process: attempt 1 stopped on
``u_hcache_post.bank_stage[2].capture[0].whole.beat[245]`` D (``net21521``), attempt 2, which took that net's wires off
first, on ``u_sid_table.address_word[13].value[23]`` D (``net9039``), and attempt 3, with both nets taken off, was in
its second pass when the session ended and the trial was stopped; its first pass had ended with 386 markers, as
08t's route in one process did. Each attempt spends about 25 minutes in pin access and the first pass at six
threads beside the release build. The rebuffering step stays off until a route of it has ended clean.

A database written from a session that has extracted its wires is no start for the detailed router. The first two
tries of this step made their edits in the extracting session, or on a copy of a database that the first version of
flow/eco_lead.tcl had written from its extracting session; the detailed router then reported 1,784,219 violations by
30% of its first pass (and 2,830,901 by 60%) on nets far from any split, and was stopped. The same route started on
``12_detail_route.odb``, which no extracting session wrote, found none by 40%, and the route of the split nets on the
clean copy above found 90 by 30%. Both new steps now make their edits on a clean copy of their input, and the route
step writes its database before it extracts. This is also what stopped the ECO stage's full path in run
base_route_06.

Open
----

* The global route's slew rounds and the lead step run together only in the masq half of the release build; none of
  the trials here went from the new global route through the detailed route. The rebuffering step is off, since its
  route left 275 markers (above); the eight pins 2% to 5% over the slew limit in run masq_route_07 may stay open. A route on a routed database can stop on DRT-1231 at pins that no edit touched, and each restart
  costs a full first pass (about 25 minutes at four threads).
* The checks of the ECO steps other than the route step's input checks and the lead step's own-buffer check have not
  been seen to fail on a bad input (``doc/verification.rst``).
