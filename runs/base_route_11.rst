Eleventh full pass of the base revision: long link drivers and the macro clock aim window
==========================================================================================

Run base_route_10 ended its sign-off with two misses: one pin over the slew limit at SS (``_60354_/C``, 0.3241 ns
against 0.32 ns, at the far end of a 59 um link of the read chain from the channel of banks 4 and 5), and the macro
clock lead of data bank 3 at 27.7 ps at FF, under the 30 to 50 ps of design review R10. This run is the same RTL
(``8806d73``) with two changes, built from the floorplan on by the flow of commit ``72aea28`` on eight threads (the
synthesized netlist of run base_route_10 was reused, its fingerprint equal):

* every driver of the read chain's ``channel_stage[2]`` links becomes ``AO22x2_ASAP7_75t_SL`` before the first
  legalization (``flow/detail_place.tcl``);
* the tree stages move a macro clock buffer to another feed when its lead at the fast corner lies outside 38 to 42 ps,
  a window narrower than R10's by the drift that routing gave (``flow/clock_tree.tcl``), and the post-tree stage may
  move one once more after hold repair (``flow/cts_repair.tcl``).

Cause
-----

At the slow corner with sign-off's extracted parasitics, on the final database of run base_route_10, the 256 links of
``channel_stage[2]`` reach their far pins with these slews:

.. list-table::
   :header-rows: 1

   * - Driver
     - under 0.20 ns
     - 0.20 to 0.25 ns
     - 0.25 to 0.28 ns
     - over 0.28 ns
   * - AO22x1, SLVT (196)
     - 105
     - 52
     - 30
     - 9
   * - AO22x2, SLVT (20)
     - 20
     -
     -
     -
   * - AO22x2, RVT and LVT (40)
     - 38
     -
     -
     - 2

The x1 drivers are the cause: the x2 drivers in SLVT all stay under 0.2 ns. The read chain's other link
(``channel_stage[0]``, 256 AO221x1) stays under 0.2 ns. The macro clock leads moved by -7.1 to +5.3 ps from the
post-tree stage (placement parasitics) to the extracted final database, and bank 3, at 34.8 ps after the tree, fell
to 27.7 ps.

Tree
----

.. code-block:: text

   long links: 256 drivers of channel_stage[2] made AO22x2_ASAP7_75t_SL
   core_clk at slow: 16051 registers, 348.6 to 370.1 ps, skew 21.5 ps       (after hold repair)
   core_clk at fast: 16051 registers, 229.4 to 249.5 ps, skew 20.1 ps
   [INFO RSZ-0032] Inserted 1209 hold buffers.                               (and 33 after the last trim)

Macro clock leads at the fast corner after the post-tree stage, placement parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - base_route_10
     - this run
   * - bank 0
     - 37.2
     - 41.4
   * - bank 1
     - 41.3
     - 39.8
   * - bank 2
     - 39.4
     - 44.2
   * - bank 3
     - 34.8
     - 38.1
   * - bank 4
     - 35.2
     - 40.0
   * - bank 5
     - 40.0
     - 39.1
   * - tag RAM 0, rclk and wclk
     - 40.5, 39.2
     - 41.1, 39.3
   * - tag RAM 1, rclk and wclk
     - 38.6, 40.7
     - 39.2, 40.8

Global and detailed route
-------------------------

.. code-block:: text

   Total wire overflow:   204
   [INFO RSZ-0034] Found 492 slew violations.
   [INFO RSZ-0038] Inserted 842 buffers in 474 nets.
   [INFO RSZ-0098] No setup violations found                                  (before the last incremental route)
   worst slack max -35.92
   tns max -205.90
   worst slack min 5.05
   markers after each pass   33409 5050 4113 191 47 1 1 0
   [INFO DRT-0267] cpu time = 08:42:37, elapsed time = 01:10:17, peak = 13832.59 (MB)

The setup repair of the global route stage ended with no miss, and the incremental route of its changes then gave
-35.9 ps on one bit of the strip input (``output_data[23]`` of the input skid) into the header capture slots at banks
0, 2 and 3 (run base_route_10: +3.25 ps). The detailed route ended clean after eight passes (nine in run
base_route_10).

ECO stage
---------

.. code-block:: text

   ECO before:
   worst slack max -85.72
   [INFO RSZ-0094] Found 512 endpoints with setup violations.
   [INFO RSZ-0051] Resized 334 instances: 0 up, 0 up match, 0 down, 334 VT
   ECO slew: 11 pins over the slew limit before
   ECO slew: 3 drivers swapped to a faster Vt, 1 pins over the slew limit after
   worst slack max 2.10
   worst slack min 3.82

Sign-off
--------

``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 6`` on the final database (about 31 minutes,
beside the next run's global route):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 330 s
           fail slew/func/SS: 1 pins over; worst u_hcache_post.bank_stage[2].capture[2].whole.beat[34]$_DFF_P_/SI 0.3213 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_hcache_post.bank_stage[2].capture[2].whole.beat[34]$_DFF_P_/SI 0.3213 ns (at most 0.32)
   SIGNOFF OPEN recanati_sfp-base (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - base_route_10
     - this run
   * - setup at SS, func
     - +5.9 ps
     - +1.0 ps
   * - hold, worst corner
     - +4.7 ps
     - +3.8 ps (FF)
   * - slew pins over the limit at SS
     - 1 (0.3241 ns, a ``channel_stage[2]`` link)
     - 1 (0.3213 ns, a scan hop)
   * - clock pin slew at TT
     - 36.9 ps
     - 38.8 ps
   * - port register skew at SS
     - 15.6 ps
     - 10.7 ps
   * - static IR drop, VDD and VSS
     - 0.92%, 0.74%
     - 0.92%, 0.74%
   * - power on the workload
     - 79.2 mW
     - 79.24 mW

The long links are mended: no ``channel_stage[2]`` pin is among the slew misses. The one pin left is a scan hop: the
scan input of a capture register of bank 2 in the south band (x 108.7 um, y 28.5 um), driven by the QN of a capture
register of bank 3 in the north band (x 116.2 um, y 120.3 um), a 99.6 um net across the macro row, whose SDFHx1 driver
the ECO stage had already made SLVT. The restitch after the tree orders each chain's clock leaf groups in a serpentine
down the west half of its slice and up the east half, so every chain crosses the macro row about twice. At the slow
corner with sign-off's parasitics, 10 of the 4,211 signal nets longer than 50 um end over 0.30 ns, two of them scan
hops, the longest 168 um: nets that the global route stage leaves under 80% of the limit (its 20% slew margin) reach
up to 101% of it once routed. Run base_route_12 takes the margin to 30%.

Project scripts
---------------

On the final database (``make`` targets from the run's own worktree, two threads):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 16292 scan flops
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 56.2% (cells 10743 um2, core 36448 um2, macros 17320 um2)
   check_floorplan: passed .../13_eco.odb
   clock_core_clk_skew_ps 34.0                     (slow corner; 30.1 at the fast corner)
   port_registers_core_clk_spread_ps 11.1
   clock_pin_slew_core_clk_typical_ps 38.8
   clock tree cells 1435, clock gates 251, hold buffers 1248
   CELL MIX PASS: SLVT share 7.8% of 60353 cells, at most 35.0%

Macro clock leads at the fast corner on the extracted final database (``make clock_report CLOCK_STAGE=final``), in
ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - base_route_10
     - this run
   * - bank 0 to bank 5
     - 37.2, 44.4, 43.5, 27.7, 34.4, 36.8
     - 44.0, 42.5, 47.9, 40.7, 37.2, 37.2
   * - tag RAM 0, rclk and wclk
     - 43.5, 37.8
     - 43.6, 40.2
   * - tag RAM 1, rclk and wclk
     - 43.9, 37.1
     - 44.4, 40.3

Every lead lies within design review R10's 30 to 50 ps: the aim window closed the macro clock lead item. From the
post-tree stage to the final database the leads moved by -2.8 to +5.2 ps; bank 2 left that stage at 44.2 ps, outside
the aim window, and ended at 47.9 ps.
