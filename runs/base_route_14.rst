Fourteenth full pass of the base revision: the base half of the release build
==============================================================================

The release build is ``make signoff`` on one clean checkout with an empty build folder. Its base half ran as
``make signoff-revision REVISION=base BUILD_DIR=build/base NUM_CORES=8`` on a clean checkout of commit ``0af961b``
(worktree of its own, ``build`` a link to an empty folder under ``/var/cache``), from synthesis to the views, the full
sign-off run with ``--record`` and the project's scripts. The checkout then moved to commit ``5b7ae25``, which adds
the masq revision's routing options and leaves every base input as it was: the fingerprints of the base's global
route and ECO stages, computed at ``5b7ae25``, equal those the build recorded at ``0af961b``
(``7128daf3...`` and ``d88e4fbf...``), and the other stages' scripts did not change. The masq half started there
at 02:23, once the base's final database was written, as ``make signoff-revision REVISION=masq BUILD_DIR=build/masq
NUM_CORES=8`` (run masq_route_09). It reproduced run masq_route_07's stages up to the global route (overflow 621,
setup +0.44 ps after the stage's repair) and trial masq_route_08g's slew round (16 buffers in 9 nets, no pin over the
slew limit, setup +2.67 ps, hold +5.21 ps), and its detailed route's first pass ended with 52,562 violations
(masq_route_07: 51,703). It was stopped during that route, and the pin comparison has not run. Run again in the
same checkout at a later commit, make takes it up from the global route, whose fingerprint covers
``mk/masq_route.mk``: the ECO options left that file for ``mk/masq_eco.mk`` after this run. It was so taken up at
commit ``8eb5186`` (``runs/masq_route_09.rst``).

Trials of run masq_route_08 ran beside it on four threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - this run
     - base_route_13
   * - synthesis to detailed placement
     - 23:26 to 23:45 (19 min)
     -
   * - clock tree and repair
     - to 00:07
     -
   * - CUGR global route with repair
     - to 00:21
     -
   * - detailed route, 64 passes
     - 66 min elapsed (eight threads); 1 marker at the end
     - 80 min; 1 marker
   * - rip-up round 1
     - wires taken off ``u_hcache_data.bank_stage\[1\].u_data_bank.write_data\[93\]``; 0 markers
     - the same net, 0 markers
   * - ECO stage
     - setup -40.24 ps before, +5.10 ps after 49 Vt swaps, no slew pin over the limit
     - -40.24 ps, +5.10 ps, 49 Vt swaps
   * - final database, GDS and views
     - 02:18 to 02:22
     -

The final DEF and the final netlist are byte for byte those of runs base_route_12 and base_route_13 (SHA-256
``08f436f1...`` and ``45b240f4...``).

Sign-off
--------

Every check was run by ``make signoff-revision``; the lines are from its log:

.. code-block:: text

   make signoff: base views                                (02:22)
   make signoff: base signoff
   SIGNOFF PASS recanati_sfp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: base scan-shift                           (sign-off run 02:22 to 03:52, two jobs)
   SCAN SHIFT PASS: 16 chains, 16292 scan flops on build/base/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked
   check_floorplan: passed build/base/13_eco.odb
   utilization 56.4% (cells 10779 um2, core 36448 um2, macros 17320 um2), 50.0% at the floorplan
   clock_core_clk_skew_ps 33.9                             (slow; 30.4 fast)
   port_registers_core_clk_spread_ps 11.6                  (slow; 9.5 fast)
   clock_pin_slew_core_clk_typical_ps 40.9
   clock tree cells 1435, hold buffers 1248
   macro clock leads at FF 37.4 to 46.8 ps
   CELL MIX PASS: SLVT share 7.3% of 60668 cells, at most 35.0%

``--record`` rewrote ``runs/signoff.csv`` with the figures it already held, those of runs base_route_12 and
base_route_13.

The half took 4 hours 37 minutes (``real 277m29.866s``) from synthesis to the last script, with up to two
four-thread trials beside it.
