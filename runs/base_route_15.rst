Fifteenth full pass of the base revision: the reset mends
=========================================================

RTL ``ebf387c``: the ring node discards a request run that starts while its synchronized reset is asserted, and the
strip input takes and drops the tail of a packet cut off by a core reset whether or not ``CONTROL`` opens it. The
flow of the same commit also sets the barred-cell list once at the start of the global route stage, so that every
repair of that stage holds to it.

The build ran in a worktree of its own with an empty build folder under ``/var/cache``, eight threads, beside the masq
build of the same RTL (run masq_route_10, six threads). ``make views REVISION=base BUILD_DIR=build/base NUM_CORES=8``
at ``ebf387c`` went from synthesis to the detailed route, which was stopped in its first pass once the global route
stage's own report was read (below). The checkout moved to ``8a22c8c``, which adds the stage's setup rounds, and the
same command took the build up from the global route. The checkout then moved to ``e0ba440`` (tests and documents
only, every stage fingerprint unchanged) for ``make signoff-revision REVISION=base BUILD_DIR=build/base NUM_CORES=8
SIGNOFF_JOBS=4``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - this run
     - base_route_12 to base_route_14 (RTL ``8806d73``)
   * - synthesis
     - 52,866 cells
     - 52,784
   * - clock tree and repair
     - setup +1.32 ps, hold +10.04 ps (placement parasitics), 1,053 hold buffers
     -
   * - global route, CUGR
     - overflow 262; setup -387.51 ps before repair, +5.00 ps after it, -153.79 ps after the last incremental route
     - overflow 204; +4.94 ps after the last incremental route
   * - setup round 1 (``8a22c8c``)
     - 10 cells resized (3 up, 7 Vt), +1.09 ps after its incremental route; hold +3.86 ps; no slew pin over the
       limit; no barred master in ``11_global_route.odb`` (``scripts/check_barred.tcl``)
     -
   * - detailed route
     - 35,213 violations after the first pass, 0 after the fifth (60 min 34 s)
     - 1 marker after 64 passes, cleared by a rip-up round
   * - ECO stage (Vt repair)
     - setup -138.59 ps on the extracted routed wires before, -21.28 ps after 14 Vt swaps (29 endpoints, 7 left);
       one slew pin, cleared by a faster Vt; hold +1.65 ps
     - -40.24 ps before, +5.10 ps after 49 swaps

Cause of the setup miss
-----------------------

Every failing endpoint is fed by the strip input's data bit 40 (``u_strip_aligner.u_input_skid.output_data[40]``),
which goes to the parser's match flops in the north band and to the header capture slots of bank stage 3 in the
south band. Its buffer chain runs from north to south and back three times. The net ``net6608`` has its driver and
all five sinks in the north band (y 138 um, 112 um apart) before the global route stage, yet that stage's design
repair put two long-wire buffers on it in the south band (``wire15618`` at 109.35, 29.97 um and ``wire15617`` at
148.39, 33.21 um). The routed wires follow them: 109 um on M3 down a pin channel and 106 um on M5 back up. The resizer
builds its buffer trees from the global routes (``RSZ-0074 Failed to build tree from global routes`` names that
step), and CUGR had routed this net round the crowded north band through the south one, so the buffers fixed the
detour in the netlist. The same count on the databases of both revisions:

.. list-table::
   :header-rows: 1

   * - Buffers and inverters in a band where none of their neighbours is
     - after the tree (``10_cts_repair``)
     - after the global route stage
   * - base (this run)
     - 4 of 14,637
     - 70 of 16,151
   * - masq (run masq_route_10)
     - 18 of 16,727
     - 139 of 18,602 (routed database)

The global route stage's estimate did not show it: +1.09 ps after the setup round against -138.59 ps on the
extracted routed wires of the same netlist, 140 ps of difference on one path.

Trial base_route_15t (not kept) repaired design on the placement estimate before the global route (slew margin
30%, 202 buffers in 104 nets), then at a margin of 0 after it (588 buffers in 318 nets), four threads. The overflow
went from 262 to 251, and its first setup repair stopped with RSZ-0074 on ``net8974`` (a route short of two pins,
GRT-0304), once with buffering and once without, so the stage failed. Trial base_route_15u (not kept, eight threads)
ran the stage's design repair on the placement estimate in place of the global routes, and the rest of the stage as
it is. On the placement estimate the repair found 106 slew misses and put 202 buffers in 104 nets, against 806
misses and 1,481 buffers in 746 nets on the global routes, so most of the stage's buffering serves the routes'
detours. The detailed placement after it stopped with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``.
The fix is still open: the stage must keep its buffers off routes that leave their pins' band.

Sign-off
--------

Every sign-off check ran inside ``make signoff-revision`` (four jobs). The lines are from its log:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 631 s
         fail setup/func/SS: -0.021285 ns (at least 0), u_strip_aligner.u_input_skid.output_data[40]$_DFFE_PP_/QN
         to u_strip_parser.b_match[1]$_DFFE_PP_/D; 7 of 34547 endpoints miss, by 0.0614 ns in all
   SIGNOFF FAIL recanati_sfp-base (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Hold is met at every corner (+1.66 ps at FF, the least), and the shift mode's setup by 0.70 ns. The electrical
check passes with no pin over a limit, and DRC, LVS, routing, IR (0.93%), power (79.3 mW), bench, coverage (99.39%,
99.15%) and mutants (29 of 30, 20 of 20) pass. ``--record`` wrote the figures into ``runs/signoff.csv``.

``make signoff-revision`` stops at a failed step, so the project's scripts ran after it, one by one, on the same
final database, at commit ``904833d`` (``047dcae`` for the barred-cell check, whose first form counted the fill
cells):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 16292 scan flops on build/base/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 57.2% (cells 10940 um2, core 36448 um2, macros 17320 um2), 50.0% at the floorplan
   check_floorplan: passed build/base/13_eco.odb
   clock_core_clk_skew_ps 52.8                                (slow; 46.1 fast)
   port_registers_core_clk_spread_ps 12.5
   clock_pin_slew_core_clk_typical_ps 36.6
   clock tree cells 1487, hold buffers 1067
   macro clock leads at FF 28.1 to 44.4 ps (tag RAM 0 write 28.1, read 29.8)
   CELL MIX PASS: SLVT share 8.0% of 61117 cells, at most 35.0%
   BARRED CELLS PASS: none of 61125 instances in build/base/final.odb is of a barred master

Two macro clock leads at FF fall under design review R10's 30 ps, both on tag RAM 0. The base's ECO stage has no
lead step (``mk/masq_eco.mk`` gives it to the masq revision only).

``make compare_pins`` found all 1,285 pins of this final database equal to those of run masq_route_10's.
