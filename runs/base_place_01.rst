First placement of the full RTL
===============================

The base revision was synthesized and placed through detailed placement on 22 December 2026, from the RTL at
commit 82dd91a (NUM_SIDS 4), with ``make report check early`` on eight threads. Every figure below comes from
that run's ``build/base`` reports and logs. Timing is at the slow corner (SS, 0.63 V, 100 C, NLDM) with placement
parasitics and ideal clocks, with scan flops, clock gates, 5% derates and 30 ps setup uncertainty in. Macro timing
rests on the typical-only fakeram and fakeregfile views and is an estimate.

Size
----

The first synthesis, at NUM_SIDS 8 and RTL commit a0494e5 with later unit fixes, gave 59,301 cells, and 59,735
were placed. A SID costs about 390 cells, so NUM_SIDS went to 4, the smallest accepted value and the one nearest
47,000 cells. This run's synthesis at NUM_SIDS 4 gave 57,391 cells. The block stays about a fifth over the planned
size, and no function was cut or added to close the gap.

Outline
-------

We measured the standard-cell area in the floorplan stage, counting each flop as the scan flop that replaces it
one stage later, and sized the core as the macro area plus twice that area at 1.6:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 57,391
   * - standard-cell area, synthesized netlist
     - 8,304 um2
   * - standard-cell area with scan flops
     - 9,421 um2
   * - macro area (6 data banks, 2 tag RAMs)
     - 17,320 um2
   * - core area, derived
     - 36,162 um2 (240.54 x 150.34 um)
   * - core, snapped to rows and M4/M5 tracks
     - 240.62 x 151.20 um
   * - die (2.16 um margin)
     - 244.94 x 155.52 um
   * - macro row: 6 x 33.25 + 8.36 + 3 channels of 5.18 + east strip of 4.32
     - 227.73 um

The outline holds the row at 50% and 1.6:1, with 12.9 um to spare, which goes to the strip east of the tag RAMs.
The channel width of 5.18 um was chosen for pin escape and not yet confirmed by global route (see below).

Placement
---------

.. image:: base_place_01_layout.png
   :width: 600

The picture was saved from ``8_detail_place.odb`` with ``make image`` (routing and supply layers hidden). The six
banks run west to east in the middle of the core, with the two tag RAMs stacked at the east end and the strip and
restore bands above and below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization (cells over core less macros), placed
     - 49.9%
   * - cell mix, placed
     - LVT 19,276 (33.5%), RVT 36,101 (62.8%), SLVT 2,092 (3.6%)
   * - scan flops
     - 15,319 on 16 chains (0 to 14 of 1,002 to 1,005 on core_clk, 15 of 247 on ring_clk)
   * - flops kept plain
     - 12 synchronizer stages
   * - worst setup slack before repair
     - -64.5 ps
   * - worst setup slack after repair, TNS
     - +12.6 ps, 0
   * - worst hold slack (ideal clocks)
     - +7.4 ps

The worst endpoints are input paths, followed by the restore key build:

.. list-table::
   :header-rows: 1

   * - Start point
     - End point
     - Depth
     - Slack
   * - ``net_rx_tvalid`` (400 ps outside)
     - ``u_strip_aligner.u_input_skid.output_data[*]``
     - 10
     - +12.5 ps
   * - ``svc_tx_tready`` (500 ps outside)
     - ``u_strip_aligner.u_output_skid.skid_data[*]``
     - 6
     - +18.2 ps
   * - ``u_restore_lookup.first_user[1]``
     - ``u_restore_lookup.key_set[*]``, ``key_key[*]``, ``key_static``
     - 15 to 17
     - +35.1 ps

The raw ``net_rx_tvalid`` reaches the load enable of about 290 skid and output bits through ten cells, and the
key build is 16 cells deep from the captured ``tuser``. Both close here with ideal clocks, but with little margin
for the clock tree.

Checks
------

- ``signoff run signoff/recanati_sfp.toml --early build/base/8_detail_place.odb`` gave SIGNOFF PARTIAL: lock,
  placement (taps), exceptions, constrained and sdc passed. It notes that ``core_rst_n`` and ``ring_rst_n`` are
  timed by their set_max_delay alone.
- ``scripts/check_floorplan.tcl`` passed on ``8_detail_place.odb``. On a copy with bank 2 turned from MY to R0
  (``8_detail_place_bank2_flipped.odb``) it printed ``FAIL u_hcache_data.u_data_bank_2.u_sram is R0, not MY`` and
  exited with 1.
- The grid stage was run once without the SRAM macro grid: ``check_power_grid`` stopped it with
  ``[ERROR PSM-0069] Check connectivity failed on VDD`` after reporting the banks' M4 bars as unconnected.

Findings
--------

- ``scan_en`` went into global route with 15,402 sinks and no buffer (``GRT-0281``). Repair had treated it as a
  constant, because the functional SDC holds it at 0. The repair stage now leaves the enable free.
- Synthesis warns of drivers conflicting with a constant on one 32-bit register (``$procdff$18581``); this was
  not traced to its RTL source.
- Not run: clock tree, routing, hold at the fast corner and the shift mode in the flow.
