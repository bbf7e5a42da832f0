Eighth full pass of the base revision: trunk rule, tie cells and ECO margin
==========================================================================

This run takes the fixes read from run base_route_07 (``runs/base_route_07.rst``, Causes read from this run) into one
pass on the same RTL (``8806d73``), with the flow of commit ``c187046``:

* the clock trunk's non-default rule at each layer's minimum width with twice the spacing (``flow/clock_tree.tcl``);
* one tie cell for each load, placed and legalized at the start of the global route stage, with a stop if a tie net
  still reaches two loads (``flow/global_route.tcl``);
* the repair_design buffers of the global route stage legalized and their nets routed again before the timing
  repairs, as in the stock flow (see Global route below);
* the ECO stage's setup repair to a 5 ps margin (``flow/eco.tcl``).

Synthesis to detailed placement are those of run base_route_07 (the same scripts and RTL, so the same content
fingerprints); the build started from its placed database. Every stage from the tree on ran on eight threads, and
the detailed route was capped at 21 passes (``DRT_END_ITERATION=20``).

Tree
----

The tree and its repair gave the same figures as in run base_route_07, since the rule only changes what the router
lays:

.. code-block:: text

   clock_trunk rule on 35 trunk nets
   core_clk at slow: 16051 registers, 349.4 to 370.9 ps, skew 21.6 ps
   core_clk at fast: 16051 registers, 230.0 to 247.6 ps, skew 17.6 ps
   [INFO RSZ-0032] Inserted 1165 hold buffers.

Global route
------------

The first attempt, with the trunk rule but before the tie cells, stopped in the setup repair of the global route
stage:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net8821. The following pins are not
   covered: _68997_/B _68172_/B .
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout8840/Y' and net 'net8821' at grid
   (238545, 109155): found route to 22 pins, expected 24

The stage repaired timing straight after repair_design, with the new buffers not yet legal; the stock flow
legalizes them and routes their nets again in between, and the stage now does so. A setup repair that stops on
RSZ-0074 all the same is run again without buffering moves; this run did not need that path, so it has not run.

.. code-block:: text

   [INFO RSZ-0042] Inserted 132 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 39 tie TIELOx1_ASAP7_75t_L instances.
   tie cells: one for each load
   Total wire overflow:   221
   worst slack max -553.93
   worst slack min -10.97
   [INFO RSZ-0038] Inserted 611 buffers in 377 nets.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   worst slack max 4.25
   worst slack min 1.00
   port buffers: 0 ports meet logic with no buffer between

No slew, capacitance or fanout violator was left on the global-route estimate. The CUGR overflow (221, against 213)
is not zero, so the bar for starting the detailed route was not met; the route was started on it.

Detailed route
--------------

.. list-table:: Router markers after each pass
   :header-rows: 1

   * - Pass
     - base_route_07
     - this run
   * - 0
     - 34,298
     - 32,521
   * - 1
     - 6,032
     - 5,320
   * - 2
     - 4,643
     - 4,232
   * - 3
     - 1,123
     - 959
   * - 4
     - 753
     - 623
   * - 5
     - 519
     - 570
   * - 6
     - 467
     - 513
   * - 7
     - 394
     - 507
   * - 8
     - not run
     - 420
   * - 9
     - not run
     - 293
   * - 10
     - not run
     - 154
   * - 11
     - not run
     - 120
   * - 12
     - not run
     - 67
   * - 13
     - not run
     - 57
   * - 14
     - not run
     - 46
   * - 15
     - not run
     - 42
   * - 16
     - not run
     - 42
   * - 17
     - not run
     - 43
   * - 18
     - not run
     - 40
   * - 19
     - not run
     - 40
   * - 20
     - not run
     - 40

The route ran 21 passes in 2 hours 25 minutes after pin access (peak 13.7 GB), beside the masq route on six
threads. It ended with 40 markers, down from 507 after the eighth pass, with no change over the last three passes.
There is no Rect Only marker and no marker on a clock net: the trunk rule's cause is gone. All 40 lie in one patch
of about 15 by 5 um in the south band (x = 105 to 120 um, y = 30 to 35 um), at the mouth of the pin channel between
banks 2 and 3, the same place as the 139 other markers of run base_route_07: Lef58EolKeepOut 21 and
Lef58SpacingEndOfLine 6 on M2, Short 6 on M2 and 2 on M3, and metal spacing 5. The nets are those of the bank read
chain there (``bank_stage[2].read_data``, ``bank_stage[3].read_data``, ``channel_stage[2].link``) and nets that
the repairs made there (``net9358``, ``net5647`` and others). The route has 873,609 um of wire.

ECO stage
---------

.. code-block:: text

   ECO before:
   worst slack max -27.02
   worst slack min 2.11
   [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
   ECO hold: 0 cells swapped to a slower Vt
   worst slack max 5.35
   worst slack min 2.11
   ECO: 12 cells swapped to another Vt, each with the same size and pin shapes (reports/13_eco_swaps.txt); 0 nets of
   two or more pins without wires after the swaps

Sign-off
--------

``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 6`` on this build (figures in
``runs/signoff.csv``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 41 pins over; worst _55889_/A 0.4212 ns (at most 0.32)
         fail slew/func/TT: 8 pins over; worst u_hcache_post.bank_stage[5].capture[0].whole.beat[158]$_DFF_P_/D 0.3357 ns
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.006045 ns (at least 0), net_rx_tvalid to
         u_strip_aligner.u_input_skid.output_data[96]$_DFFE_PP_/D; 45 of 34547 endpoints miss, by 0.101 ns in all
   OPEN  lvs          6 of 7 items passed
         fail shorts: 7 shorts: net5659 to net9043, net5647 to u_hcache_data.bank_stage[2].read_data[135], ...
   PASS  ir           2 of 2 items passed
   OPEN  routing      4 of 12 items passed
         fail shorts: 8 shorts: net5646 to u_hcache_data.bank_stage[3].read_data[135] on M2 at 112.329 31.401 um, ...
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row recanati_sfp-base:drc: remove the row
         note: the deck ran on 80 of the die's 400 windows; --seed draws others
   SIGNOFF FAIL recanati_sfp-base (not signed off): 23 passed; failed: drc, slack; open: routing, lvs, electrical

The DRC row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - base_route_07
     - this run
   * - setup at SS, hold at FF
     - -4.55 ps on 14 endpoints, +1.1 ps
     - -6.05 ps on 45 endpoints, +2.1 ps
   * - slew misses at SS, TT, FF; worst
     - 27, 8, 8; 1.35 ns
     - 41, 8, 8; 0.42 ns
   * - router markers, LVS shorts
     - 394, 11
     - 40, 7
   * - DRC rules beyond a stock block's
     - 6
     - 0
   * - IR drop, worse rail
     - passes
     - 0.99% (VDD)
   * - wire, power
     - 872,691 um, 79.2 mW
     - 873,609 um, 79.2 mW

The project's scripts on this final database (``make scan-shift xcheck-netlist SCAN_DATABASE=build/base/final.odb``,
``make check CHECK_STAGE=13_eco``, ``make clock_report CLOCK_STAGE=final CLOCK_SPEF=...slow.spef``, ``make
cell_mix``, each on two threads):

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 16292 scan flops on build/base/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   utilization 56.0% (cells 10703 um2, core 36448 um2, macros 17320 um2)
   check_floorplan: passed build/base/13_eco.odb
   CELL MIX PASS: SLVT share 7.1% of 60111 cells, at most 35.0%
   core_clk      16051      337.1      351.5      388.7       51.6       (slow: min, mean, max, skew in ps)
   clock_pin_slew_core_clk_typical_ps 32.4
   clock tree cells 1441
   hold buffers 1230

The skew at SS rose from 37.2 ps (run base_route_06) to 51.6 ps, within the 60 ps target: the trunk's wires now have
the minimum width, so more resistance. The macro clock lead at FF is 36.1 to 45.0 ps on every macro clock pin.

Causes read from this run
-------------------------

The setup miss: the ECO stage's own timing read +5.35 ps after its swaps, sign-off -6.05 ps. The port budgets count
from a reference register at the mean clock arrival, which the SDC picks (``at_mean_arrival``) from the arrivals it
finds when it is read, and the stage read it before extracting the routed wires. On this final database, read in a
session with the SDC first and then the SPEF, the reference was
``u_hcache_data.channel_stage[2].row_word[2].value[0]`` and setup +5.35 ps; with the SPEF first, the reference was
``u_hcache_post.bank_stage[2].capture[2].whole.beat[24]`` and setup -7.48 ps, within 1.5 ps of sign-off. The ECO stage
now reads the constraints after the extraction (commit ``97e670d``).

The slew misses: 40 of the 41 are within 17% of the 0.32 ns limit. The repair at global route works to 10% under the
limit on its own estimate of the wires, and these nets came out slower on the routed ones. The ECO stage now swaps the driver of each such net to the next
faster Vt, which keeps the cell's size, pins and wires (commit ``97e670d``).

The router's last patch: the 40 markers sit where the read chain's nets from banks 2 and 3 leave the pin channel into
the south band. Taking the wires off the 1,439 nets whose pins' bounding box meets a 16 by 10 um box around it or that the
markers name, clearing the guides of every other net so that the router would keep their wires, and routing again on
four threads was tried on a copy of the routed database: its first pass took 28 minutes and ended with 13,135
markers, and the trial was stopped in its second pass. It gave no usable route and nothing of it is in the flow.

The ECO stage again: run base_route_09
--------------------------------------

The routed database of this run (``12_detail_route.odb``) was taken through the ECO stage of commit ``97e670d``, the
final stage and the views, on four threads, in a build folder of its own:

.. code-block:: text

   ECO before:
   worst slack max -27.02
   tns max -662.76
   worst slack min 2.11
   ECO slew: 41 pins over the slew limit before
   ECO slew: 9 drivers swapped to a faster Vt, 22 pins over the slew limit after
   ECO hold: 0 cells swapped to a slower Vt
   worst slack max 5.26
   worst slack min 2.11
   ECO: 49 cells swapped to another Vt, each with the same size and pin shapes (reports/13_eco_swaps.txt); 0 nets of
   two or more pins without wires after the swaps

Its total negative slack before repair (-662.76 ps, against -398.35 ps in this run's ECO stage) now counts the port
paths as sign-off does. ``signoff run signoff/recanati_sfp.toml -D revision=base --only slack,electrical -j 4 --out
build/signoff/r09-slack-electrical`` on its final database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 22 pins over; worst _55889_/A 0.3756 ns (at most 0.32), _60920_/C 0.3473 ns (at most 0.32)
         fail slew/func/TT: 8 pins over; worst u_hcache_post.bank_stage[5].capture[0].whole.beat[158]$_DFF_P_/D 0.3334 ns
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row recanati_sfp-base:slack: remove the row
   figures: period_ns=1 setup_slack_ns=0.0066 hold_slack_ns=0.002105

Setup at SS is +6.6 ps and hold +2.1 ps, so the slack row is removed. At TT and FF the count stays at 8, and the worst
miss is on the same pin as in this run (``bank_stage[5].capture[0].whole.beat[158]``), 2.3 ps lower at TT.

The full ``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 6`` on the same final database
(figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  lvs          6 of 7 items passed
         fail shorts: 7 shorts: net5659 to net9043, net5647 to u_hcache_data.bank_stage[2].read_data[135], ...
   OPEN  routing      4 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: ... power_mw=79.173 period_ns=1 setup_slack_ns=0.0066 hold_slack_ns=0.002105 ...
   SIGNOFF OPEN recanati_sfp-base (not signed off): 25 passed; open: routing, lvs, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
