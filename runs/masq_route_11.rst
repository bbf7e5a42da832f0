Eleventh full pass of the masq revision: repeaters on detours
=============================================================

RTL ``ebf387c`` with ``eco/masquerade/0001-masquerade.patch``, in the checkout and build folder of run base_route_16,
six threads beside it, with the flow of commit ``879415c`` (``runs/base_route_16.rst``): the global route stage
returns repeaters on detours to their trees' pins before each route, in its slew rounds too. ``make views
REVISION=masq BUILD_DIR=build/masq NUM_CORES=6 BASE_FINAL=build/base/5_pdn.odb`` took the copy of run
masq_route_10's build folder up from the global route. Sign-off ran at ``3bc29fe`` (bench and model only, every
stage fingerprint unchanged) with ``make signoff-revision REVISION=masq BUILD_DIR=build/masq NUM_CORES=4
SIGNOFF_JOBS=4``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - this run
     - masq_route_10
   * - global route, CUGR
     - overflow 539; setup -257.64 ps before repair, -2.09 ps after the last incremental route, +1.50 ps after one
       setup round; no pin over the slew limit, so no slew round ran; hold +3.33 ps
     - overflow 521; -387.18 ps before repair, -4.34 ps after the last incremental route, +2.02 ps after one round
   * - repeaters more than 10 um outside their trees' pins
     - 55 after the tree, moved back before the first route; 826 after the design repair, 89 after the setup and
       hold repair and 82 after the setup round, each moved back; 79 after the stage, all 10 to 44 um from boxes
       over the macro row
     - 55 after the tree, 744 after the stage
   * - detailed route
     - 47,067 violations after the first pass, 0 after the fifteenth (2 h 10 min)
     - 49,341 after the first pass, 0 after the seventh (88 min)
   * - ECO stage (Vt repair)
     - setup -45.68 ps before, -31.61 ps after 149 swaps; no slew pin over the limit; hold +2.44 ps
     - -51.46 ps before, -29.17 ps after 253 swaps
   * - macro clock lead step
     - bank 0 54.8 to 47.8 ps at FF (``clock_macro_1``, SL to R); the other nine at 39.3 to 45.4 ps
     - bank 0 55.3 to 48.3 ps

Setup miss
----------

The return of repeaters did not reach the worst path, which is that of run masq_route_10. The port ``net_rx_tvalid``
enters the input skid's accept logic (NAND2, OR3, AOI21), and the load enable then passes two long-wire buffers
(``wire13952``, ``wire13951``, 71 ps) and a fanout tree of five buffers (153 ps) to the skid's 280 data flops. The
capture clock of ``output_data[278]`` arrives at 295.9 ps, 50 ps before the port budget's reference register
(346.0 ps). On the ECO stage's extracted wires:

.. code-block:: text

   u_strip_aligner.u_input_skid.output_data[278]$_DFFE_PP_/D  1232.98  1264.67  -31.69 (VIOLATED)
   u_strip_aligner.u_input_skid.output_data[276]$_DFFE_PP_/D  1236.80  1267.55  -30.75 (VIOLATED)
   u_strip_aligner.u_input_skid.output_data[224]$_DFFE_PP_/D  1235.95  1246.54  -10.59 (VIOLATED)

Every gate and buffer of the path is in SLVT after the ECO stage, so its Vt swaps can do no more there. The capture
flop stays in LVT, since the scan flops are barred from repair. The enable's fanout tree
serves the whole 256-bit bus across the north band, and the buffers that the tree's repair and the global route stage
put on it are placed for the estimate at those stages.

The rebuffering step joined the ECO stage (``mk/eco.mk``) at ``d37ed27``, after this build's ECO stage had run. Its
ECO log reads no pin over the slew limit, and the step writes its input through in that case, so the stage at
``d37ed27`` gives the same database; it has not been run on this build.

Sign-off
--------

``make signoff-revision REVISION=masq BUILD_DIR=build/masq NUM_CORES=4 SIGNOFF_JOBS=4`` was stopped with the base's
sign-off, which shared its process group, and ``signoff run signoff/recanati_sfp.toml -D revision=masq --record -j 4``
then ran alone at ``3bc29fe`` after ``make masq_source``, on the same final database (41 minutes). The lines are from
its log:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 561 s
         fail setup/func/SS: -0.031688 ns (at least 0), net_rx_tvalid to
         u_strip_aligner.u_input_skid.output_data[278]$_DFFE_PP_/D; 3 of 38403 endpoints miss, by 0.07303 ns in all
         [open: eleventh pass (runs/masq_route_11.rst): ...]
   SIGNOFF OPEN recanati_sfp-masq (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels,
   faults, record

Hold is met at every corner (+2.4 ps at FF, the least), and the shift mode's setup by 0.70 ns. The electrical check
passes with no pin over a limit, and DRC, LVS, routing, IR (1.08%), power (80.6 mW), bench, gate-level simulation,
coverage (99.46%, 99.24%) and mutants (29 of 30, 20 of 20; the survivor is the tag RAM write clock inverted, as
before) pass. ``--record`` wrote the figures into ``runs/signoff.csv``.

The project's scripts ran on the same databases with ``make -o build/masq/13_eco.odb -o build/masq/final.odb``, so
that ``make`` would not run the ECO stage of ``d37ed27`` again:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 18209 scan flops on build/masq/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 64.9% (cells 12418 um2, core 36448 um2, macros 17320 um2), 56.7% at the floorplan
   check_floorplan: passed build/masq/13_eco.odb
   core_clk skew 29.1 ps (slow), 25.1 ps (fast); port registers within 13.8 ps of the mean (slow)
   clock pin slew 44.0 ps (slow), 40.5 ps (typical)
   macro clock leads at FF 39.3 to 47.8 ps
   clock tree cells 1588, hold buffers 1411
   CELL MIX PASS: SLVT share 8.7% of 69458 cells, at most 35.0%
   BARRED CELLS PASS: none of 69466 instances in build/masq/final.odb is of a barred master
