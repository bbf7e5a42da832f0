SID address words and counters outside the register file: placement trial
=========================================================================

After the static row copies (run base_regs_01) the CUGR trial route of the base placement still had 485 of wire
overflow, most of it in the patch above banks 2 and 3 where the router's last markers lay in run base_route_04.
``make band_cut`` charged the excess at x = 115 um to the register file. On the placed database of the copies' RTL
its SID address words (512 flops) sat at x 61 to 131 um and its event counters (512 flops) at x 61 to 150 um, both
in the band's upper half, and they crossed the line 138 and 53 times, with another 43 nets from the register file's
word and counter selects, read data and counter clock gates. Each of these flops had one load where it is used (the
parser's compare, its own incrementer) and one in the 32-bit read multiplexer, and the multiplexer held both groups
beside the rest of the register file.

The fix takes them out of the register file at the source (plan, Remote registers). ``rsfp_sid_table`` holds the
address words, and four ``rsfp_event_counters`` groups hold the counters, each wired to the unit whose events it
counts. The register file sends the write data it already sends to the static row copies, a write strobe, one-hot
selects and a capture and shift pair. Each group returns one byte, and a read captures the word in the execute
cycle and brings it back over four cycles. Register map, reset values, count and clear rules are unchanged, and the
latency bounds are not touched (strip 10, restore 9 in base, 10 and 10 in masq).

Both RTL versions were synthesized and placed from the same flow (this branch's scripts at ``246295b``) on three
threads, and routed globally with CUGR at the flow's shares by layer:

.. code-block:: text

   make congestion TRIAL_STAGE=8_detail_place TRIAL_ROUTER=cugr REVISION=base NUM_CORES=3 BUILD_DIR=... RTL_FILES=...

The register file version is RTL ``246295b`` and the remote version is RTL ``c48ca72``, each copied out before the
run. The register file version gave the figures of run base_regs_01 exactly.

.. code-block:: text

   register file   Total wire overflow:   485
   M2   patch   88% median, 20.9% over 100%  mouths   56% median,  1.7% over 100%
   M4   patch   87% median, 10.0% over 100%  mouths   68% median,  0.7% over 100%

   remote          Total wire overflow:   103
   M2   patch   73% median,  6.0% over 100%  mouths   57% median,  1.1% over 100%
   M4   patch   78% median,  1.9% over 100%  mouths   69% median,  0.4% over 100%
   M2   north   58% median,  2.1% over 100%  row    0% median,  0.0% over 100%  south   53% median,  1.5% over 100%

.. list-table:: Three threads, detailed placement and CUGR trial route
   :header-rows: 1

   * - Figure
     - register file (``246295b``)
     - remote (``c48ca72``)
   * - cells after synthesis (flops, clock gates)
     - 52,482 (16,142, 102)
     - 52,792 (16,304, 107)
   * - starting utilization in the frozen core
     - 49.6% (9,496 um2 with scan flops)
     - 50.0% (9,564 um2)
   * - CUGR wire overflow
     - 485
     - 103
   * - M2 in the patch, median (cells over 100%)
     - 88% (20.9%)
     - 73% (6.0%)
   * - M4 in the patch, median (cells over 100%)
     - 87% (10.0%)
     - 78% (1.9%)
   * - M2 and M4 in the north band, cells over 100%
     - 4.9%, 2.3%
     - 2.1%, 0.8%
   * - north band nets crossing x = 60, 115, 175 um
     - 756, 1,366, 882
     - 813, 935, 847
   * - setup slack after detailed placement, TNS
     - +0.87 ps, 0
     - +0.83 ps, 0

Where the groups went
---------------------

No script places the groups, and the placer did not put the counters beside their units. Register positions on the
remote version's placed database (5th to 95th percentile):

.. list-table::
   :header-rows: 1

   * - Registers
     - x (um)
     - y (um)
   * - ``u_sid_table`` address words
     - 51 to 92
     - 139 to 152
   * - ``u_strip_counters``
     - 97 to 113
     - 143 to 153
   * - ``u_output_counters``
     - 113 to 122
     - 143 to 151
   * - ``u_lookup_counters``
     - 157 to 182
     - 143 to 153
   * - ``u_cache_counters``
     - 175 to 208
     - 140 to 151
   * - ``u_regs``
     - 101 to 157
     - 125 to 144
   * - static row copy 1 (``channel_stage[1]``)
     - 114 to 145 (95 to 141 before)
     - 124 to 134 (132 to 140 before)

The address words moved west of the middle line, and every counter group is compact. Counting every net at x = 115
um (the script prints starts of ten nets or more), the nets started by the address words, the counters, their
selects, clock gates and read data fell from 263 to 62, the largest share now the output group, which straddles
the line (17 counter bits and 7 read-word bits). The unnamed logic
crossing there fell from 402 to 140. The register file moved east, and static row copy 1 with it, lower in the band
and inside the patch, so the copies' crossings at the line rose from 85 to 194. That copy is the next thing to take out of
the patch. The crossings at x = 60 um rose by 57, from the address words and their selects on the west side.

What was not run
----------------

* Clock tree, routing, gate-level simulation, scan shift, timing of the new long paths (``register_write`` and the
  selects into the groups' clock gates, the strip discard event into the lookup group) and a full sign-off run were
  not run on this RTL. Design review rows G1 to G7 list what its first full run must show.
* The masq revision was not placed with this RTL. Its bench, coverage and mutants pass (below).
* ``make demand_trace`` was not run, because it needs a build with the units kept. The positions above come from a
  query of the placed databases that is not part of the project.
* ``COUNTER_ANCHOR=1`` still looks for ``u_regs.event_counter`` and now stops with "no register matches"; it was not
  changed, since it belongs to the trial of run base_groute_03.
* The first band cut of the register file version was taken with a ``make band_cut`` that resynthesized the remote
  RTL into that build on one thread. That placement gave the remote version's band cut exactly. The register file
  version was then placed again on three threads and gave run base_regs_01's figures.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - masq
   * - bench (``signoff run ... --only lock,design,bench``)
     - pass, strip 10, restore 9 cycles, 256 Gb/s both ways
     - pass, 10 and 10 cycles, 256 Gb/s
   * - coverage, lines and branches
     - 99.4%, 99.2%
     - 99.5%, 99.2%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - four-state check (``scripts/xcheck``)
     - pass
     - not run (the script checks base)
   * - ring unit bench
     - pass, Icarus and Verilator
     - pass, Icarus

The one survivor in both revisions is mutant 17, a clock inverted at a tag RAM's write clock, the same mutant that
survived as number 14 of the earlier draws (doc/verification.rst, Mutation check).
