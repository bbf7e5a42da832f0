Ninth full pass of the masq revision: the masq half of the release build
========================================================================

The release build's base half is run base_route_14 (``runs/base_route_14.rst``): ``make signoff-revision
REVISION=base BUILD_DIR=build/base NUM_CORES=8`` on a clean checkout of commit ``0af961b``, SIGNOFF PASS. Its masq
half ran in the same checkout and build folder, eight threads:

* started at commit ``5b7ae25`` (the base's fingerprints unchanged), it reproduced run masq_route_07's stages and
  trial masq_route_08g's global route and was stopped during its detailed route at the end of a session;
* the checkout then moved to commit ``8eb5186``, whose ECO options had left ``mk/masq_route.mk`` for
  ``mk/masq_eco.mk``, and ``make signoff-revision REVISION=masq BUILD_DIR=build/masq NUM_CORES=8`` took the build up
  from the global route, since that stage's fingerprint covers ``mk/masq_route.mk``. The stages before it were kept.

RTL ``8806d73`` with ``eco/masquerade/0001-masquerade.patch``; base outline, pins and macros from the base's final
database of the same build.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - this run
     - masq_route_07
   * - global route with repair and the slew rounds (``flow/global_route_masq.tcl``)
     - overflow 621; setup +0.44 ps after the base's repairs; round 1 on the two pins of strip data bit 79 (16
       buffers in 9 nets, ``net12199`` held after RSZ-0074), then no pin over the slew limit; setup +2.67 ps, hold
       +5.21 ps; 05:37
     - overflow 621, setup +0.44 ps, 2 pins over the slew limit (0.81 ns) after the stage
   * - detailed route, first session
     - 52,562 violations after the first pass, 1 marker from the 14th pass to the end of the route (2 h 01 min elapsed);
       the marker a metal spacing at bank 3's pin ``read_data[144]``
     - 0 markers after 22 passes
   * - rip-up round 1 (a session of its own)
     - stopped once on DRT-1231 at ``u_restore_inserter.g_fifo_entry[5].data[85]`` SE, whose net (``net15396``) was
       taken off and the route started again in the same session; it ended with 2 markers (shorts of
       ``read_data[144]`` on M5), the count it had reached by its fourth pass (29 min)
     -
   * - rip-up round 2 (a session of its own)
     - wires taken off three nets (``net9966``, bank 3 ``read_data[144]``, bank 2 ``read_data[222]``); 21, 3, 2, then
       0 markers (25 min); 09:40
     -
   * - ECO stage (Vt repair)
     - setup -55.08 ps on the routed wires before, +1.52 ps after 35 Vt swaps; hold +2.63 ps; slew: 8 pins over the
       limit before, 2 drivers swapped to a faster Vt, 1 pin over after
     - -26.2 ps at sign-off; 10 slew pins at SS
   * - macro clock lead step (``flow/eco_lead.tcl``)
     - tag RAM 0 read 54.3 to 45.7 ps (``clock_macro_7`` SL to R), tag RAM 0 write 51.8 to 44.5 ps
       (``clock_macro_8`` SL to R), tag RAM 1 read 49.6 to 46.7 ps (``clock_macro_9`` SL to L); the other seven
       pins 41.9 to 45.5 ps, unchanged; 09:52
     - 55.0, 53.3, 50.4 ps on the three tag RAM pins

The pin left over the slew limit after the ECO stage is the one that run masq_route_07 also had on that net: a probe
session on ``13_eco.odb`` with the lead step's extracted wires (``reports/13_eco_lead.spef``), both corners, reads

.. code-block:: text

   Pin                                             Limit    Slew   Slack
   u_restore_inserter.payload_beat[123]$_DFF_P_/D  320.00  328.52   -8.52 (VIOLATED)
   worst slack max 1.54
   worst slack min 2.63

``fifo_read_data[123]`` is driven by an ``OR4x1_ASAP7_75t_SL``, already the fastest flavour, over a routed path of
116 um (run masq_route_08's table). The step that buffers such a net halfway along its route is off in this commit
(``mk/masq_eco.mk``); see ``runs/masq_route_08.rst`` for its trials.

The rip-up round that restarted in the same session after DRT-1231 stayed at 2 markers from its fourth to its last
pass, and the next round, in a new process, cleared them in four passes. Trial masq_route_08t found the same: a
detailed route started again in the session of an attempt that DRT-1231 stopped keeps that attempt's markers.

The final database's layout (``make image IMAGE_STAGE=final REVISION=masq``, signal layers M2 to M7):

.. image:: masq_route_09_layout.png

Sign-off
--------

The views were built (GDS, LEF, pin order, Liberty and SPEF per corner, netlist, SDC; 09:53 to 10:03). The sign-off
step first ran as ``signoff run signoff/recanati_sfp.toml -D revision=masq --record -j 2``; it was stopped after three
minutes and started again with four jobs (``SIGNOFF_JOBS=4``, the same make command otherwise) at 10:04, so that more of
it would finish before the end of the session. At 10:41 these checks had ended (from the step's log,
``build/signoff_steps/masq/signoff.log``):

.. code-block:: text

   PASS  lock, placement, grid, size, design, structure
   PASS  frozen       3 of 3 items passed, 506 s        (die, core and pins against the base's final database)
   PASS  equiv, crossings
   PASS  lvs          7 of 7 items passed, 734 s
   OPEN  electrical   11 of 13 items passed, 1292 s
         fail slew/func/SS: 1 pins over; worst u_restore_inserter.payload_beat[123]$_DFF_P_/D 0.3285 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_restore_inserter.payload_beat[123]$_DFF_P_/D 0.3285 ns (at most 0.32)
   PASS  parasitics
   FAIL  slack        36 of 37 items passed, 1302 s
         fail pending/*: nothing fails under the pending row recanati_sfp-masq:slack: remove the row
   PASS  corners, macros
   PASS  bench        16 of 16 items passed, 1925 s
   PASS  coverage     3 of 3 items passed, 2037 s

The least slack in sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +1.5 ps
     - +136.4 ps
     - +200.1 ps
     - +24.1 ps
     - +11.1 ps
     - +2.6 ps
   * - shift
     - +673.2 ps
     - +761.8 ps
     - +811.1 ps
     - +24.1 ps
     - +11.1 ps
     - +2.6 ps

Setup and hold are met at every corner; the ``slack`` check fails only on its pending row, which this run no longer
needs and which is removed from ``signoff/pending``. The electrical miss stays listed there with its figure.

By 11:01 seven more had ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2278 s
   PASS  routing      6 of 6 items passed, 2534 s
   PASS  exceptions   3 of 3 items passed, 2863 s
   PASS  constrained  19 of 19 items passed, 2864 s
   PASS  clocks       16 of 16 items passed, 2864 s
   PASS  sdc          23 of 23 items passed, 2866 s
   PASS  ir           2 of 2 items passed, 2979 s

The checks gatesim, rtl, drc and mutants were still running when the session ended, and the run was stopped
there.

Open
----

* The slew pin at ``payload_beat[123]`` (0.3285 ns against 0.32 ns at SS), so the masq revision is not signed off.
  Its net is one of the four that the rebuffering step split in its trials (``eco_rebuffer_3``); that step is off
  until a route of it has ended clean (``runs/masq_route_08.rst``).
* The sign-off checks that had not ended when the session ended, the project's scripts on this final database
  (scan shift, four-state reset check, floorplan check, ``make clock_report``, ``make cell_mix``), the pin comparison
  of ``make signoff`` and ``runs/signoff.csv``'s masq rows (written by ``--record`` at the end of a run) are not
  from this build. Run again in the same checkout, ``make signoff-revision REVISION=masq`` starts at the views, which
  are up to date, and runs the sign-off again.
* The detailed route stage's restart after DRT-1231 within a rip-up round runs in the same session
  (``flow/route_retry.tcl``), which kept that attempt's 2 markers to its last pass here; the next round, in a session
  of its own, cleared them.
