Thirteenth full pass of the base revision: make signoff from a clean checkout
============================================================================

Run base_route_12 was signed off on a build that reused run base_route_11's stages up to the tree and had its route's
last marker cleared by hand with ``make route_resume DRT_RIPUP=1``. This run repeats the base revision in one build:
``make signoff-revision REVISION=base BUILD_DIR=build/base NUM_CORES=8``, the base half of ``make signoff``, on a
clean checkout of commit ``144ba59`` with an empty build folder, from synthesis to the views, the full sign-off run
with ``--record`` and the project's scripts. Commit ``144ba59`` adds the rip-up rounds to the detailed route stage:
while markers remain after a route of the full 64 passes, up to two rounds in sessions of their own take the wires off
every signal net that a marker names and route again for 20 passes, as ``make route_resume DRT_RIPUP=1`` does.

The masq trials of run masq_route_07 and its detailed route ran beside it, so the elapsed times are those of a shared
machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - this run
     - base_route_11 and base_route_12
   * - synthesized netlist
     - the same as run base_route_12's but for the source paths in its attributes
     -
   * - detailed placement, worst setup slack
     - +2.50 ps
     - +2.50 ps
   * - CUGR wire overflow, setup and hold after the stage's repair
     - 204, +4.94 ps, +5.05 ps
     - 204, +4.94 ps, +5.05 ps (base_route_12, ten threads)
   * - router markers after each pass
     - 33599 5857 4421 188 27 1, then 1 to the 47th pass
     - the same in base_route_12 (ten threads)
   * - detailed route, elapsed
     - 80 min (eight threads)
     - 51 min (ten threads)
   * - rip-up round 1
     - wires taken off ``u_hcache_data.bank_stage\[1\].u_data_bank.write_data\[93\]``; markers 1 1 1 0; 20 min
     - the same by hand in base_route_12
   * - ECO stage
     - setup -40.24 ps before, +5.10 ps after 49 Vt swaps, no slew pin over the limit
     - -40.21 ps, +5.11 ps, 49 Vt swaps

The detailed placement, the global route and the route's first passes reproduce run base_route_12's figures, at
eight threads against its ten for the route, and the stage's first rip-up round cleared the same last marker (M2
spacing between a write data net of bank 1 and the bank's edge) as the resumed route did by hand there.

Sign-off
--------

.. code-block:: text

   make signoff: base views
   make signoff: base signoff
   SIGNOFF PASS recanati_sfp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: base scan-shift
   SCAN SHIFT PASS: 16 chains, 16292 scan flops on build/base/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   check_floorplan: passed build/base/13_eco.odb          (utilization 56.4%)
   clock_core_clk_skew_ps 33.9                             (slow; 30.4 fast)
   CELL MIX PASS: SLVT share 7.3% of 60668 cells, at most 35.0%

The 18 figures that ``--record`` wrote to ``runs/signoff.csv`` are those of run base_route_12, the final DEF and the
final netlist are byte for byte those of run base_route_12's build, and the clock report's figures (skew 33.9 ps at
SS and 30.4 ps at FF, clock pin slew 40.9 ps at TT, macro clock leads 37.4 to 46.8 ps at FF) are the same. The base
revision's sign-off thus stands on one build from a clean checkout, and the rip-up round makes the route stage end
clean without a step by hand.

The sign-off run took 88 minutes at two jobs beside the masq route and its views; the whole build, about 4 hours 54
minutes from synthesis to the last script.
