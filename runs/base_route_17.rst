Seventeenth full pass of the base revision: a clean rebuild, and hold buffers in the ECO stage
================================================================================================

RTL ``ebf387c``, as in runs base_route_15 and base_route_16. ``make views REVISION=base BUILD_DIR=build/base
NUM_CORES=8`` built the base from an empty build folder at commit ``65308db``, whose flow is that of ``5b93542``
(the commit changes the testbench alone), on this machine. The masq build of run masq_route_12 ran beside it at six
threads from its global placement on.

Hold on ``scan_in[3]``
----------------------

Builds of commit ``5b93542`` from a clean checkout on two other machines failed sign-off on one hold path at FF, in
both modes:

.. code-block:: text

   recanati_sfp-base:slack:hold/func/FF: -0.00078 ns (at least 0), scan_in[3] to
     u_strip_counters.event_counter[2].value[12]$_SDFF_PP0_/SI; 1 of 34541 endpoints miss

This build repeated run base_route_16 figure for figure up to sign-off: CUGR overflow 262, setup +1.41 ps and hold
+4.89 ps after the global route stage's last incremental route, 33,467 violations after the detailed route's first
pass and none after the seventeenth (50 min), the ECO stage's setup from -44.79 ps to +6.82 ps with hold at +1.08 ps,
the lead step without a swap, and the rebuffering step's split of net9434 with the same restart on DRT-1231. Sign-off
(``signoff run signoff/recanati_sfp.toml -D revision=base --record -j 6``, 25 minutes) gave SIGNOFF PASS with hold
+1.6 ps at FF on the same path. The miss on the other machines was therefore not reproduced here; their builds and
this one differ by 2.4 ps on this path, and the cause of that difference was not found.

The path, from sign-off's report on this build (FF, func, ns):

.. code-block:: text

     1    6.0038    0.0165    0.0073    0.2100 v scan_in[3] (in)
     1   11.9891    0.0361    0.0225    0.2325 v input8041/Y (BUFx2_ASAP7_75t_R)
                    0.0641    0.0166    0.2491 v u_strip_counters.event_counter[2].value[12]$_SDFF_PP0_/SI
   ...
                    0.0107    0.0015    0.2379 ^ u_strip_counters.event_counter[2].value[12]$_SDFF_PP0_/CLK
                              0.0080    0.2459   clock uncertainty
                              0.0016    0.2475   library hold time
                                        0.0016   slack (MET)

The port's input buffer drives 136 um of wire to one scan flop whose clock arrives 35 ps after the port budget's
reference register (``u_hcache_post.bank_stage[2].capture[1].whole.beat[26]``). The ECO stage had already swapped
the buffer to RVT, the slowest flavour, so no Vt swap could slow the path further.

Fix
---

Commit ``e290047`` gives the ECO stage's rebuffering step (``flow/eco_rebuffer.tcl``) a second task: every endpoint
whose hold slack is under ``ECO_HOLD_BUFFER_MARGIN`` (5.0 ps) after the Vt swaps, and whose setup slack is at least
``ECO_HOLD_BUFFER_SETUP`` (60.0 ps), gets ``ECO_HOLD_BUFFER_CELL`` (BUFx2_ASAP7_75t_R) in the free sites nearest its
pin, on a net of its own; the old net keeps its wires and ends at the buffer. The 5 ps stand above the 2.4 ps
between machines and the 0.5 ps between the ECO stage's worst hold slack (+1.08 ps) and sign-off's (+1.6 ps). ``make`` ran the ECO stage
again from ``12_detail_route.odb`` (eight threads); ``reports/13_eco_rebuffer.txt``:

.. code-block:: text

   net       buffer          reason cell                 path_um split_um moved kept location_um
   net9434   eco_rebuffer_1  slew   BUFx6f_ASAP7_75t_SL    166.3     83.2     4    4 101.68 31.32
   net8041   eco_hold_2      hold   BUFx2_ASAP7_75t_R      135.6    135.6     1    0 109.08 152.55
   _15167_   eco_hold_3      hold   BUFx2_ASAP7_75t_R        3.0      3.0     1    1 214.81 125.82
   _12436_   eco_hold_4      hold   BUFx2_ASAP7_75t_R       92.9     92.9     1    1 126.25 120.15

``eco_hold_2`` drives the SI pin of the ``scan_in[3]`` path, and ``eco_hold_3`` and ``eco_hold_4`` the SI pins of
the next two paths, ``u_hcache_post.bank_stage[2].capture[1].whole.beat[77]`` and
``bank_stage[3].capture[1].whole.beat[134]`` (sign-off +3.0 and +4.9 ps before). The route of the nine nets stopped
once on DRT-1231 at the scan enable pin of the first attempt, as before (``net10381`` taken off), and the second
attempt ended with no marker. The stage's extracted timing went from hold +1.08 ps to +5.82 ps, with setup at
+6.81 ps.

Commit ``847eac5`` reads each hold endpoint's slack from its pin after the path ends are read, since the masq build's
step stopped with a segmentation fault reading a path end's own slack (run masq_route_12). On this build's
``13_eco_lead.odb`` the step of ``847eac5``, run alone in a build folder of its own, wrote a database with the same
md5 sum as the step of ``e290047`` and the same reports. ``make`` then ran the ECO stage again under the new
fingerprint; see Rebuilt at 847eac5 below.

Sign-off
--------

On the final database of the ECO stage of ``e290047``, ``signoff run signoff/recanati_sfp.toml -D revision=base
--record -j 6`` (25 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 255 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  mutants      2 of 2 items passed, 1213 s
   figures: ... setup_slack_ns=0.006737 hold_slack_ns=0.00582 ...
   SIGNOFF PASS recanati_sfp-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met by +6.7 ps at SS (``net_rx_tvalid`` into the input skid, as in run base_route_16) and hold by +5.8 ps at
FF in both modes, now on ``u_restore_inserter.g_west_entry[0].bundle[36]`` into ``g_west_entry[1].bundle[61]``. The
``scan_in[3]`` path has +22.1 ps of hold and +456 ps of setup. Bench, gate-level simulation, coverage, mutants (the
survivor is mutant 17, as before), DRC, LVS, routing, IR and power pass. ``--record`` wrote the figures into
``runs/signoff.csv``.

The project's scan shift and four-state checks passed on the same final database:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 16292 scan flops on build/base/final.odb
   XCHECK PASS: 3311 core cycles and 327 ring cycles checked

Rebuilt at 847eac5
------------------

With ``847eac5`` checked out, the project's floorplan check on the same build folder found the ECO stage's fingerprint
changed and ``make`` ran the stage again from ``12_detail_route.odb`` (eight threads): the same swaps, the same four
splits, the same restart on DRT-1231, 9 nets routed with no marker, hold +5.82 ps. The final database that ``make``
then wrote has the same md5 sum as the one signed off above (``7b7dfb00...``), and so has the netlist; ``make
views`` wrote the GDS, LEF, pin list, netlist and both Liberty views with the same md5 sums as before, and both SPEF
files anew (their ``*DATE`` lines differ; their other lines were not compared with the earlier files, which were
overwritten). Sign-off was not run again on this database, since it is the one signed off above.

The project's remaining scripts ran on it at ``847eac5``:

.. code-block:: text

   check_floorplan: passed build/base/13_eco.odb
   utilization 57.2% (cells 10944 um2, core 36448 um2, macros 17320 um2), 50.0% at the floorplan
   clock_core_clk_skew_ps 44.1 (slow), 37.2 (fast); port_registers_core_clk_spread_ps 12.1 (slow)
   clock_pin_slew_core_clk_slow_ps 39.7, typical 32.0
   macro clock leads at FF 34.3 to 41.3 ps (tag RAM 0 write 19.0, read 22.4)
   clock tree cells 1487, hold buffers 1067
   CELL MIX PASS: SLVT share 8.0% of 61130 cells, at most 35.0%
   BARRED CELLS PASS: none of 61138 instances in build/base/final.odb is of a barred master

The three hold buffers of the ECO step (``eco_hold_*``) are not in the script's count of hold buffers, which counts
instances whose names start with ``hold``. Tag RAM 0's clock leads at FF are those of run base_route_16, under design
review R10's 30 ps, and the pending row ``base_macro_clock_lead`` keeps the miss.
