Seventh full pass of the base revision: the remote registers, signed off
========================================================================

This is the first full run of the RTL with the SID address words and event counters outside the register file (RTL
``8806d73``), with the flow of commit ``d77aabb``: every stage up to the global route on four threads, the detailed
route on eight, capped at eight passes (``DRT_END_ITERATION=7``), and the ECO stage, the final database and the views
on eight. Its global route and detailed route are described in ``runs/base_route_06.rst`` (The merged RTL, routed):
213 of CUGR overflow at the global route stage and 394 router markers after eight passes.

ECO stage
---------

.. code-block:: text

   ECO before:
   worst slack max -47.01
   worst slack min -8.08
   [INFO RSZ-0051] Resized 30 instances: 0 up, 0 up match, 0 down, 30 VT
   ECO hold: 9 cells swapped to a slower Vt
   worst slack max 0.05
   worst slack min 1.10
   ECO: 39 cells swapped to another Vt, each with the same size and pin shapes (reports/13_eco_swaps.txt); 0 nets of
   two or more pins without wires after the swaps

Sign-off
--------

``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 4`` on this build (the run's figures are in
``runs/signoff.csv``):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.00455 ns (at least 0), svc_rx_tvalid to
         u_restore_lookup.u_input_skid.output_data[253]$_DFFE_PP_/D; 14 of 34547 endpoints miss, by 0.02396 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst u_restore_inserter.g_west_entry[1].bundle[256]$_DFF_P_/D 1.346 ns
   OPEN  lvs          6 of 7 items passed
         fail shorts: 11 shorts: _16096_ to net5647, _11646_ to _30051_ to net5642 to net9358, ...
   OPEN  routing      4 of 25 items passed
   OPEN  drc          3 of 9 items passed
         fail rule/M4.AUX.3: 22 of 'M4 may not bend'
         fail rule/M4.W.3: 70 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         fail rule/M5.AUX.3: 48 of 'M5 may not bend'
         fail rule/M5.W.3: 19 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
         fail rule/M6.W.3: 21 of 'M6 vertical width may not be an even integer multiple of its minimum width'
         fail rule/M7.W.3: 9 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
   SIGNOFF FAIL recanati_sfp-base (not signed off): 23 passed; failed: slack; open: routing, drc, lvs, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - base_route_06 (RTL ``246295b``)
     - this run (RTL ``8806d73``)
   * - setup at SS, hold at FF
     - +2.0 ps, +3.5 ps
     - -4.55 ps on 14 endpoints, +1.1 ps
   * - slew misses at SS, TT, FF
     - 188, 46, 33
     - 27, 8, 8
   * - LVS shorts
     - 57
     - 11
   * - DRC rules beyond a stock block's
     - 9
     - 6
   * - synthesized cells, wire
     - 52,474, 932,017 um
     - 52,784, 872,691 um
   * - power
     - 79.3 mW
     - 79.2 mW

The project's own scripts (scan shift, four-state reset check, floorplan check, clock report, SLVT share) were not
run on this final database; the next pass replaced it.

Causes read from this run
-------------------------

Each of the remaining classes was traced to one cause, and the fixes went into run base_route_08 together.

DRC and the router's Rect Only markers: the clock trunk's non-default rule. Every one of the six DRC rules is a
width or bend rule on M4 to M7, and 255 of the router's 394 markers were Rect Only on M4 and M5, all of them on the
nets of the trunk (``clock_trunk_*`` 114, ``clock_branch_*`` 108, ``clock_feed_*`` 24, ``clock_split_*`` 6,
``clock_root_*`` 3). The rule gave those nets twice the layer's width, 0.048 um on M4 and M5 and 0.064 um on M6 and
M7, but the kit's technology file allows only the widths of its ``LEF58_WIDTHTABLE`` (0.024 or 0.120 um on M4 and M5,
0.032 or 0.160 um on M6 and M7) and rectangles only on M4 to M7 (``LEF58_RECTONLY``), so every turn of a doubled wire
broke both. The rule now keeps the minimum width and doubles the spacing (``flow/clock_tree.tcl``, doc/plan.rst,
Clock tree).

The five worst slew misses: two tie cells. Synthesis left one ``TIEHIx1`` for every constant 1 of the block, at
(59, 13) um in the south-west, driving 132 loads: the 128 write-mask pins of the two tag RAMs at the east end (5 fF
each, 687 fF in all) and the D pins of four ``bundle[256]`` registers, which read 1.35 ns of slew. One ``TIELO`` drove
39 loads, among them ``learn_word[39]`` at 1.15 ns. repair_design leaves tie nets alone. The global route stage now
gives each load a tie cell of its own (``repair_tie_fanout``) and stops if a tie net still reaches two loads; on this
run's final database that check returns the two nets, ``{_47219_ 132} {_47220_ 39}``.

The setup miss: the ECO stage's own timing read +0.05 ps after its Vt swaps and sign-off read -4.55 ps, on 14 paths
from the ``svc_rx_tvalid`` port into the restore input skid. The stage now repairs to a margin of 5 ps
(``ECO_SETUP_MARGIN``), and its hold swaps keep that margin.

The router's other markers and the 11 shorts: of the 139 markers that are not Rect Only, all but three lie in one
patch of about 10 by 5 um in the south band at x = 107 to 117 um, y = 29 to 34 um, at the mouth of the pin channel
between banks 2 and 3, on the bank read chain (``bank_stage[2].read_data``, ``bank_stage[3].read_data``,
``channel_stage[2].link``). The five of the 11 shorts that sign-off names join nets of that patch; it does not name
the other six. The route was stopped after eight passes,
with the count still falling (467 to 394 in the last pass); the next pass runs to twenty.
