Twelfth full pass of the base revision: a 30% slew margin at the global route stage
====================================================================================

Run base_route_11 ended its sign-off with one pin over the slew limit at SS, a scan input 0.4% over at the end of a
99.6 um scan hop, and at the slow corner with sign-off's parasitics ten of its nets longer than 50 um ended over
0.30 ns. The global route stage repairs slew at a 20% margin, so those nets stood under 0.256 ns on its estimate and
came out of routing up to 27% slower. This run takes the margin to 30% (``flow/global_route.tcl``, commit
``cb9ec2e``) and starts from the post-tree database of run base_route_11, whose stages up to there are unchanged
(the same fingerprints), on ten threads.

Global and detailed route
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base_route_11 (20%)
     - this run (30%)
   * - CUGR wire overflow before repair
     - 204
     - 204
   * - slew violations found by repair_design
     - 492
     - 720
   * - buffers inserted
     - 842 in 474 nets
     - 1,161 in 625 nets
   * - setup and hold after repair (global-route parasitics)
     - -35.92 ps, +5.05 ps
     - +4.94 ps, +5.05 ps
   * - router markers after each pass
     - 33409 5050 4113 191 47 1 1 0
     - 33599 5857 4421 188 27 1, then 1 for 41 more passes
   * - detailed route, elapsed
     - 70 min (eight threads)
     - 51 min (ten threads)
   * - setup before and after the ECO stage
     - -85.72 ps, +2.10 ps (334 Vt swaps)
     - -40.21 ps, +5.11 ps (49 Vt swaps)
   * - slew pins over the limit before the ECO stage
     - 11
     - 0

The route's last marker stood over 41 passes, to the cap of 64:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_hcache_data.bank_stage\[1\].u_data_bank.u_sram net:u_hcache_data.bank_stage\[1\].u_data_bank.write_data\[93\]
   	bbox = (40.5950, 88.2360) - (40.6080, 88.2540) on Layer M2

An M2 wire of a write data net of bank 1 stands 13 nm too close to the bank's edge in the pin channel between banks 0
and 1.

Sign-off of the routed database
-------------------------------

``signoff run signoff/recanati_sfp.toml -D revision=base -j 6 --out build/signoff/r12`` (not recorded) on the final
database, with its one router marker:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 612 s
           fail pending/*: nothing fails under the pending row recanati_sfp-base:electrical: remove the row

   FAIL  routing      5 of 6 items passed, 2107 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_hcache_data.bank_stage[1].u_data_bank.u_sram and u_hcache_data.bank_stage[1].u_data_b...

Every slew, capacitance and port item of the electrical check passes at all three corners (worst slew at SS 0.2976
ns, at ``place4548/A``); the check fails only because the pending row of the open slew miss was still listed, and the
row is removed. Routing fails on the router's last marker. The other 26 checks pass, slack, LVS, DRC and IR among them.

The last marker, by a scripted step on the routed database
----------------------------------------------------------

``make route_resume DRT_RIPUP=1 DRT_END_ITERATION=20`` (flow of commit ``8e9eac3``, eight threads) on a copy of the
routed database takes the wires off the net that the marker names and routes again from the other nets' wires:

.. code-block:: text

   route resumed on 12_detail_route with 1 router markers
   route resumed: wires taken off 1 nets named by the markers: {u_hcache_data.bank_stage\[1\].u_data_bank.write_data\[93\]}
   markers after each pass   1 1 1 0
   [INFO DRT-0267] cpu time = 03:04:45, elapsed time = 00:25:09, peak = 14597.30 (MB)
   route resumed: 0 router markers

The ECO stage, the final database and the GDS then ran again from that database (``make -o .../12_detail_route.odb
gds``, the route's own script having changed since the route).

Project scripts
---------------

On the final database after the resumed route (``make`` targets from the run's worktree, two threads):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 16292 scan flops
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 56.4% (cells 10779 um2, core 36448 um2, macros 17320 um2)
   check_floorplan: passed .../13_eco.odb
   clock_core_clk_skew_ps 33.9                     (slow corner; 30.4 at the fast corner)
   port_registers_core_clk_spread_ps 11.6
   clock_pin_slew_core_clk_typical_ps 40.9
   clock tree cells 1435, hold buffers 1248
   CELL MIX PASS: SLVT share 7.3% of 60668 cells, at most 35.0%

The ten macro clock leads at the fast corner lie at 37.4 to 46.8 ps (banks 0 to 5: 43.7, 42.2, 46.8, 42.5, 43.1,
37.4; tag RAM 0 rclk and wclk 43.5, 39.9; tag RAM 1 44.0, 39.6), within design review R10's 30 to 50 ps. The layout
picture is ``runs/base_route_12_layout.png`` and the global route's M2 congestion ``runs/base_route_12_congestion_M2.png``.

Full sign-off
-------------

``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 12`` on the final database after the resumed
route (25 minutes; recorded in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS recanati_sfp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - base_route_11
     - this run
   * - setup at SS, func
     - +1.0 ps
     - +5.1 ps
   * - hold, worst corner
     - +3.8 ps (FF)
     - +4.2 ps (FF)
   * - slew pins over the limit
     - 1 at SS
     - none
   * - router markers
     - 0
     - 0 (1 before the resumed route)
   * - clock pin slew at TT, port register skew at SS
     - 38.8 ps, 10.7 ps
     - 40.9 ps, 10.3 ps
   * - static IR drop, VDD and VSS
     - 0.92%, 0.74%
     - 0.92%, 0.74%
   * - power on the workload
     - 79.24 mW
     - 79.21 mW

The base revision is signed off by this run, with the project's scripts passing on the same database.
