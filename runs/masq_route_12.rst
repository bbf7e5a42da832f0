Twelfth full pass of the masq revision: a clean rebuild, and hold buffers in the ECO stage
============================================================================================

RTL ``ebf387c`` with ``eco/masquerade/0001-masquerade.patch``, built beside run base_route_17 from an empty build
folder at commit ``65308db`` on this machine: ``make views REVISION=masq BUILD_DIR=build/masq
BASE_FINAL=build/base/5_pdn.odb NUM_CORES=6``. The floorplan takes the outline, pins and macros from the base's power
grid database, which holds the same ones as its final database (``make compare_pins`` below). The ECO stage ran at
``e290047`` and stopped in the rebuffering step with a segmentation fault in ``sta::Properties::getProperty`` while it
read the slack of a hold path; at ``847eac5``, which reads each endpoint's slack from its pin, ``make`` ran the ECO
stage again from the detailed route, then the final database and the views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - this run
     - masq_route_11
   * - global route, CUGR
     - overflow 539; setup +1.50 ps and hold +3.33 ps after the stage; 79 repeaters more than 10 um outside their
       trees' pins after it
     - the same
   * - detailed route
     - 47,067 violations after the first pass, 0 after the fifteenth (1 h 13 min)
     - the same counts (2 h 10 min)
   * - ECO stage (Vt repair)
     - setup -45.68 ps before, -31.61 ps after; no slew pin over the limit; hold +2.44 ps
     - the same
   * - macro clock lead step
     - bank 0 54.8 to 47.8 ps at FF (``clock_macro_1``, SL to R); the other nine at 39.3 to 45.4 ps
     - the same
   * - rebuffering step (``847eac5``)
     - five hold buffers (BUFx2, RVT) beside the SI pins of the five scan flops under 5 ps of hold slack, on nets of
       3 to 14 um; the route of the ten nets ended with no marker in its first attempt; setup -31.60 ps, hold
       +5.21 ps
     - not run on that build (no slew pin, and no hold buffers then)

So this build repeats run masq_route_11 through the lead step, at the same six threads.

Sign-off
--------

``signoff run signoff/recanati_sfp.toml -D revision=masq --record -j 8`` at ``847eac5``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 308 s
         fail setup/func/SS: -0.030615 ns (at least 0), net_rx_tvalid to
         u_strip_aligner.u_input_skid.output_data[278]$_DFFE_PP_/D; 3 of 38403 endpoints miss, by 0.06972 ns in all
         [open: ...]
   PASS  gatesim      24 of 24 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  mutants      2 of 2 items passed, 1348 s
   figures: ... setup_slack_ns=-0.030615 hold_slack_ns=0.005206 ...
   SIGNOFF OPEN recanati_sfp-masq (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt,
   levels, faults, record

The setup miss is the path of runs masq_route_10 and masq_route_11: the port ``net_rx_tvalid`` through the input
skid's accept logic, ``wire13952`` and ``wire13951`` and the load enable's fanout tree to the skid's data flops,
whose clock arrives at 295.9 ps against 345.0 ps at the port budget's reference register
(``u_restore_inserter.g_fifo_entry[5].data[226]``). Hold is met by +5.2 ps at FF, against +2.4 ps in run
masq_route_11. The shift mode's setup is met by 0.70 ns. The electrical check passes with no pin over a limit,
and DRC, LVS, routing, IR (1.08% VDD, 0.86% VSS), power (80.6 mW), bench, gate-level simulation, coverage (99.64%,
99.43%) and mutants (29 of 30, 20 of 20; the survivor is mutant 17, a tag RAM write clock inverted) pass.
``--record`` wrote the figures into ``runs/signoff.csv``. The pending row ``recanati_sfp-masq:slack`` holds the
miss.

The project's scripts ran on the same databases at ``847eac5`` (``BASE_FINAL=build/base/5_pdn.odb``, four
threads):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 18209 scan flops on build/masq/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   check_floorplan: passed build/masq/13_eco.odb
   utilization 64.9% (cells 12418 um2, core 36448 um2, macros 17320 um2), 56.7% at the floorplan
   clock_core_clk_skew_ps 29.1 (slow), 25.1 (fast); port_registers_core_clk_spread_ps 13.8 (slow)
   clock_pin_slew_core_clk_slow_ps 44.0, typical 40.5
   macro clock leads at FF 39.3 to 47.8 ps
   clock tree cells 1588, hold buffers 1411
   CELL MIX PASS: SLVT share 8.7% of 69463 cells, at most 35.0%
   BARRED CELLS PASS: none of 69471 instances in build/masq/final.odb is of a barred master
   compare_pins: all 1285 pins equal in build/base/final.odb and build/masq/final.odb

The clock figures are those of run masq_route_11; the five hold buffers of the ECO step are not in the script's
count, which takes instances whose names start with ``hold``.
