Tenth full pass of the masq revision: the reset mends
=====================================================

RTL ``ebf387c`` with ``eco/masquerade/0001-masquerade.patch``, in the checkout and build folder of run base_route_15,
six threads beside it. ``make views REVISION=masq BUILD_DIR=build/masq BASE_FINAL=build/base/5_pdn.odb
NUM_CORES=6`` started at ``ebf387c`` as soon as the base's power grid was written, since the outline text that the
masq floorplan takes from the base (``flow/base_outline.tcl``) is complete at that stage. Once the base's final
database existed, the same text written from it was compared and found byte for byte equal, so ``make`` with the
default ``BASE_FINAL`` kept every masq stage. The build was stopped during its first global route when the base's
stage report showed the setup loss of its last incremental route (``runs/base_route_15.rst``), taken up at
``8a22c8c`` from the global route, and failed in the ECO stage's lead step (below). At ``904833d`` ``make
signoff-revision REVISION=masq BUILD_DIR=build/masq NUM_CORES=6 SIGNOFF_JOBS=4`` took it up from the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - this run
     - masq_route_09 (RTL ``8806d73``)
   * - synthesis
     - 60,043 cells
     - 60,271
   * - global route
     - overflow 521; setup -387.18 ps before repair, -4.34 ps after the last incremental route, +2.02 ps after one
       setup round; no pin over the slew limit, so no slew round ran; hold +5.04 ps
     - overflow 621; +2.67 ps after one slew round
   * - detailed route
     - 49,341 violations after the first pass, 0 after the seventh (88 min)
     - 1 marker after 64 passes, 0 after two rip-up rounds
   * - ECO stage (Vt repair)
     - setup -51.46 ps before, -29.17 ps after 253 Vt swaps; no slew pin over the limit; hold +5.23 ps
     - -55.08 ps before, +1.52 ps after 35 swaps; 1 slew pin left
   * - macro clock lead step
     - bank 0 55.3 to 48.3 ps at FF (``clock_macro_1``, SL to R, the slowest flavour); the other nine at 39.7 to
       45.2 ps, left as they were
     - tag RAM clocks 54.3, 51.8 and 49.6 ps to 45.7, 44.5 and 46.7 ps

The lead step first stopped with ``key "_R" not known in dictionary``: a buffer already in the slowest flavour had
no entry in its table of slower flavours, so a lead still over the window there stopped the stage. Commit ``904833d``
maps the slowest and fastest flavours to themselves, which ends the search there.

The route has the base's fault. The global route stage left 139 buffers and inverters in a band where none of their
neighbours is, against 18 after the tree, and the detailed route followed them (``runs/base_route_15.rst``, Cause of
the setup miss).

Sign-off
--------

Every sign-off check ran inside ``make signoff-revision`` (four jobs). The lines are from its log:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 718 s
         fail pending/*: nothing fails under the pending row recanati_sfp-masq:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 722 s
         fail setup/func/SS: -0.02924 ns (at least 0), net_rx_tvalid to
         u_strip_aligner.u_input_skid.output_data[278]$_DFFE_PP_/D; 8 of 38403 endpoints miss, by 0.09719 ns in all
   SIGNOFF FAIL recanati_sfp-masq (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna,
   rebuilt, levels, faults, record

The electrical check finds no pin over a limit, and its row (the slew pin of run masq_route_09) is removed from
``signoff/pending``. The failing path runs from the port ``net_rx_tvalid``, whose 0.4 ns input delay counts from the
reference register's clock arrival (``u_restore_inserter.segment[127]``, 344.7 ps), through the input skid's accept
logic, two long-wire buffers and a fanout tree of three levels to the skid's data flops, whose clock arrives at
295.9 ps. Hold is met at every corner (+5.23 ps at FF), and ``frozen`` (pins and outline against the base's final
database), DRC, LVS, routing, IR (1.11%), power (80.7 mW), bench, gatesim, coverage (99.46%, 99.24%) and mutants (29
of 30, 20 of 20) pass.

The project's scripts ran after it on the same final database at commit ``047dcae``, then the pin comparison:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 18209 scan flops on build/masq/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 64.9% (cells 12409 um2, core 36448 um2, macros 17320 um2), 56.7% at the floorplan
   clock_core_clk_skew_ps 37.6                                (slow; 30.5 fast)
   port_registers_core_clk_spread_ps 10.9
   clock_pin_slew_core_clk_typical_ps 39.4
   clock tree cells 1588, hold buffers 1398
   macro clock leads at FF 39.7 to 48.3 ps
   CELL MIX PASS: SLVT share 8.9% of 69384 cells, at most 35.0%
   BARRED CELLS PASS: none of 69392 instances in build/masq/final.odb is of a barred master
   compare_pins: all 1285 pins equal in build/base/final.odb and build/masq/final.odb

All ten macro clock leads lie inside design review R10's 30 to 50 ps, so the ``masq_macro_clock_lead`` row is
removed from ``signoff/pending``.
