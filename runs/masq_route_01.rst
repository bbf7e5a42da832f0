First full pass of the masq revision
====================================

The masq revision was built with the flow of commit ``834d211`` (the base's closure scripts, with the global route's
shares by layer of runs/base_route_03.rst), on three threads, in a build folder of its own, from
``eco/masquerade/0001-masquerade.patch`` applied to the RTL of ``5922ca4``. Its floorplan took die, core, rows,
tracks, macros, channels and pins from the base's power grid database of run base_route_03, which holds the same
outline as the base's final database: ``flow/base_outline.tcl`` writes that outline as text, and the floorplan runs
again only when the text changes.

.. code-block:: text

   base outline: 8 macros, 1283 pin shapes, from .../base_pdn_src.odb

Placement and the tree
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - masq
     - base (run base_route_03)
   * - cells after synthesis
     - 58,468
     - 51,390
   * - cell area with scan flops, starting utilization (outline report of the floorplan)
     - 10,536 um2, 55.08%
     - 9,271 um2, 48.5%
   * - utilization seen by the placer (cells over the free core)
     - 66.3%
     - 58.1%
   * - setup after detailed placement (placement parasitics)
     - +0.9 ps
     - +1.9 ps
   * - registers on core_clk, skew at SS and FF (placement parasitics, ``flow/cts.tcl``)
     - 17,294; 32.7 ps and 26.7 ps
     - 15,377; 11.6 ps and 15.8 ps
   * - hold buffers after the tree
     - 1,917
     - 1,589
   * - setup and hold after the post-tree repair
     - +1.4 ps, +10.0 ps
     - +4.0 ps, +10.0 ps

The base's closure scripts ran on masq unchanged: the tree, the clock gates at the heads of their groups and the
macro clock pins on their own buffers came out as on base.

Global route stage
------------------

.. code-block:: text

   Total wire overflow:   3747
   worst slack max -279.06
   worst slack min -1.24
   ...
   worst slack max 4.54
   tns max 0.00
   worst slack min 5.05

A first global route stage at a flat 0.3, before the shares by layer, had given 5,143 of overflow and -13.3 ps after
repair. With the shares, the repairs met setup and hold on the routed estimates.

.. list-table:: Band medians at the global route stage, shares by layer (cells over 100%)
   :header-rows: 1

   * - Layer
     - masq north / south
     - base north / south (run base_route_03)
   * - M2
     - 79% / 74% (18.4% / 13.7%)
     - 71% / 67% (12.0% / 7.2%)
   * - M2, x 60 to 180 um
     - 92% / 87% (32.2% / 25.0%)
     - 88% / 80% (23.5% / 14.1%)
   * - M4
     - 82% / 78% (9.3% / 6.3%)
     - 76% / 73% (5.5% / 3.6%)
   * - M6
     - 78% / 69% (2.0% / 1.4%)
     - 68% / 66% (1.0% / 0.7%)

Masq's 7,000 more cells in the same bands raise every figure; its bands are over capacity where base's are, and
more so.

The beat buffer's paths
^^^^^^^^^^^^^^^^^^^^^^^

The plan (Strip, beat buffer) asks the masq placement for the paths from R to T and the north band's congestion
before the five-entry beat buffer is accepted where it is. On the global route stage's database, timed in a fresh
session with global-route parasitics (one thread):

.. code-block:: text

   buffer entry flops: 1500
   u_strip_aligner.transit_data[252]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1175.40  532.29  643.11 (MET)
   rotated flops: 256
   u_strip_aligner.slot_hash[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1164.18  903.82  260.36 (MET)

The worst path from a buffer entry to T has 643 ps of slack, and no path from R comes within 260 ps. The placer put
the buffer beside T at the band's east end on its own:

.. code-block:: text

   *buffer_slot*       1480 flops  x  186.6.. 235.6 median  216.8   y median  135.0
   *transit_data*       256 flops  x  215.2.. 239.1 median  230.9   y median  134.2
   *rotated_data_q*     256 flops  x  185.7.. 223.3 median  206.3   y median  132.3

(x from the 10th to the 90th percentile, um). The R to T paths therefore pass. The north band's congestion is
higher than base's, as the band holds the buffer's 1,480 flops, but the buffer sits in the band's east end, east of
the middle 120 um where both revisions are over capacity, so moving it east in the RTL would not take wire out of the
middle.

Detailed route
--------------

``make detail_route REVISION=masq DRT_END_ITERATION=1`` on three threads, capped at two passes to give a routed
database for the rest of the pass in this session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 71357.     (pass 0, 82 minutes)
   [INFO DRT-0199]   Number of violations = 32224.     (pass 1, 72 minutes)

The base's third pass had 50,497 and 17,785 after the same passes. ``make eco ECO_REPAIR=0`` extracted the routed
wires and timed both corners without repair:

.. code-block:: text

   ECO before:
   worst slack max -44.57
   tns max -4333.34
   worst slack min -1.31
   tns min -1.31

With 32,224 markers standing, these figures and those of the sign-off run below are those of an unfinished route.

Views and sign-off
------------------

``make final gds`` and ``make views REVISION=masq`` (three threads) wrote every hand-off view of the revision into
``build/masq/views/``: ``recanati_sfp.gds``, ``.lef``, ``.v``, ``_pins.csv``, ``_slow.lib``, ``_fast.lib`` (each in a
session of its own corner), ``_slow.spef``, ``_fast.spef``, ``_func.sdc`` and ``_shift.sdc``. Beside them ran
``signoff run signoff/recanati_sfp.toml -D revision=masq --record -j 10``. The checks that had ended when this record
was written:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/base/final.odb
   PASS  lock, placement, grid, design, size, structure, bench, macros, coverage, crossings, equiv, parasitics, corners,
         power, gatesim
   N/A   rebuilt, antenna
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 449 pins over; worst u_regs.event_counter[17].u_clock_gate.u_icg/SE 1.115 ns
           fail port_buffers: 113 ports meet logic with no buffer or pad between
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.044572 ns, u_restore_lookup.first_user[1] to u_restore_lookup.key_key[29];
                489 of 37062 endpoints miss, by 5.431 ns in all
           fail hold/func/FF: -0.001311 ns, 1 endpoint
   FAIL  lvs          5 of 7 items passed
           fail gds/wires: 24 wires, vias or pins of the database are missing from the GDS
           fail shorts: 706 shorts

``frozen`` could not run, because no base final database of the current flow exists (the base's third pass was
stopped before it wrote one); the masq floorplan took the outline from the base's grid database, which holds the same
pins, macros and outline. The misses in slew, slack and LVS follow from the 32,224 router markers of a route capped
at two passes, as they did on base (runs/base_route_02.rst). The masq bench, coverage, crossings, equivalence and
size checks pass on the masq netlist and layout, and so do power and the gate-level simulation. The run had not
ended when this record was written (drc, routing, ir, clocks and mutants were still running); ``signoff/pending``
lists the misses seen.
