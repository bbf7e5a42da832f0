# Recanati-SFP

Recanati-SFP is the SRv6 service-function proxy of one 200G port of a host-edge DPU, built as one flat hard block in
ASAP7 at 1.0 GHz. Packets from the network arrive on a 256-bit AXI4-Stream path (`net_rx`), lose their outer IPv6
header and SRH, and go to a service (`svc_tx`). Packets that come back (`svc_rx`) get their header again from a
header cache of two tag SRAMs and six data SRAMs and leave for the network (`net_tx`). Registers sit on a 32-bit
register ring in its own 100 MHz clock. The block is delivered in two revisions in one outline: base, and masq with
the final RTL drop (the masquerading proxy).

![Routed base revision](runs/base_route_17_layout.png)

The picture is the base revision's final database of run `base_route_17` (signal layers M2 to M7): six data banks in
a row across the middle, the two tag RAMs stacked at the east end, the strip path in the north band and the restore
path in the south band.

## Targets and results

The RTL is that of commit `ebf387c`, which mends two reset faults: a ring request that arrives while the ring node is
in reset is no longer carried out, and a strip input cut off by a core reset drops the rest of its packet as soon as
the cache has been cleared, whether or not `CONTROL` opens it. Both revisions were built on it from an empty build
folder on this machine at commit `65308db` (runs `base_route_17`, eight threads, and `masq_route_12`, six threads
from global placement on), and each repeated its earlier run (`base_route_16`, `masq_route_11`) figure for figure
through the ECO stage's Vt repair. The ECO stage then ran again with the hold buffers of commit `e290047`, base
sign-off ran on that final database, and at `847eac5`, which changes how the step reads its hold endpoints, `make`
ran the ECO stage of both revisions again: the base's final database came out with the same md5 sum as the one
signed off, and the masq build's ECO stage, sign-off and scripts ran at `847eac5`. The stage fingerprints at
`847eac5` equal both builds'.

**The base revision is signed off**: run `base_route_17` gives SIGNOFF PASS with 28 checks passing, and the
project's scripts pass on it. **The masq revision is not**: run `masq_route_12` gives SIGNOFF OPEN, with setup at SS
open by -30.6 ps on the `net_rx_tvalid` port path (see Status), so release 1.0 is not declared. The figures below
name their runs:

| Target | Specification | Base (`base_route_17`) | Masq (`masq_route_12`) | Source |
| --- | --- | --- | --- | --- |
| Clock | core_clk 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | +6.7 ps worst setup slack at SS (func), `net_rx_tvalid` into the input skid; shift mode +709 ps | -30.6 ps at SS (func), 3 endpoints, 70 ps in all (miss); shift mode +696 ps | signoff slack |
| Hold | 8 ps uncertainty, at SS and FF | +5.8 ps (FF) | +5.2 ps (FF) | signoff slack |
| Strip latency | at most 11 cycles | 10 cycles | 10 cycles | signoff bench |
| Restore latency | at most 11 cycles | 9 cycles | 10 cycles | signoff bench |
| Strip rate | 256 Gb/s | 256.0 Gb/s | 256.0 Gb/s | signoff bench |
| Restore rate | 256 Gb/s | 256.0 Gb/s | 256.0 Gb/s | signoff bench |
| Size | about 47,000 cells as placed; planned at about 57,700 synthesized (base) and 62,300 (masq) | 52,858 cells after synthesis (sign-off's count), 61,130 in the final database with 1,487 tree cells, 1,067 hold buffers and 3 hold buffers of the ECO stage | 60,035 after synthesis, 69,463 in the final database with 1,588 tree cells, 1,411 hold buffers and 5 hold buffers of the ECO stage | signoff size, `make clock_report`, `make cell_mix` |
| Starting utilization | 50% at 1.6:1 | 50.0% at the floorplan in the frozen outline (core 241.06 x 151.2 um, die 38,160.9 um2); 57.2% routed | 56.7% at the floorplan in the base outline; 64.9% routed | `reports/outline.txt`, `make check` |
| SLVT share | at most 35% of cells | 8.0% | 8.7% | `make cell_mix` |
| Clock tree | core_clk skew at most 60 ps at SS, extracted | 44.1 ps at SS, 37.2 ps at FF | 29.1 ps at SS, 25.1 ps at FF | `make clock_report CLOCK_STAGE=final` |
| Port register skew | 5% of the period | within it (`clocks` passes), 12.1 ps | within it (`clocks` passes), 13.8 ps | signoff clocks, `make clock_report` |
| Clock pin slew | at most 60 ps at TT | 32.0 ps | 40.5 ps | `make clock_report` |
| Macro clock lead | 30 to 50 ps at FF (design review R10) | 34.3 to 41.3 ps on eight pins; tag RAM 0 at 19.0 ps (write) and 22.4 ps (read) (miss) | 39.3 to 47.8 ps on all ten pins, after the lead step | `make clock_report CLOCK_STAGE=final` |
| Static IR drop | 3% per rail | 0.93% | 1.08% | signoff ir |
| Routing | M2 to M7 signals, M8 and M9 power | no router marker after 17 passes, nor after the ECO stage's route of its split nets; LVS and DRC pass | no router marker after 15 passes, nor after the ECO stage's route of its split nets; LVS and DRC pass | signoff routing, drc, lvs |
| Electrical | Liberty's and the SDC's limits, a buffer at each port | no slew, capacitance or port miss at any corner (worst slew 0.310 ns against 0.32 ns at SS) | no slew, capacitance or port miss at any corner | signoff electrical |
| Barred cells | none of the platform's and the project's barred masters | none (scan flops and clock gates aside) | none (scan flops and clock gates aside) | `make barred` |
| Power |  | 79.1 mW on the workload (the macros' share is their stated power, an estimate) | 80.6 mW | signoff power |
| Mutants | 26 of 30, and 14 of 20 in control | pass, 29 of 30 and 20 of 20; the mutant of a tag RAM write clock inverted survives | pass, 29 of 30 and 20 of 20; the mutant of a tag RAM write clock inverted survives | signoff mutants |
| Coverage | 90% of lines and branches | pass, no exclusion (99.6%, 99.4%) | pass, no exclusion (99.6%, 99.4%) | signoff coverage |

The base's earlier layouts, on RTL `8806d73` before the reset mends, were signed off (runs `base_route_12` to
`base_route_14`, SIGNOFF PASS with +5.1 ps of setup at SS and +4.2 ps of hold at FF); the masq revision's newest
build on that RTL, run `masq_route_09`, was not. The closure figures that led to them are in `runs/closure.md`, and
every run is in `runs/runs.rst`.

The base synthesizes to 52,858 cells (sign-off's count), about an eighth over the specification's estimate of about 47,000 cells as
placed, before the tree, repair and hold buffers. The planned size was corrected to what the frozen RTL gave, about
57,700 synthesized cells for base and 62,300 for masq (`doc/plan.rst`, Units), and the RTL changes for the bands'
routing then took about 6,900 cells out. NUM_SIDS is at its smallest accepted value, 4, and nothing was padded. The
locked `cells = 94000` is the size check's ceiling (it is multiplied by 1.5), not the planned size; `signoff/pending`
keeps the gap to the estimate as a project row.

## Status

RTL freeze was declared at commit `f83e94f`. The RTL changes since then name their reason in their commit messages:
the routing congestion of `base_route_01` and the global-route trials (bank-side staging and read chain, one-hot FIFO
reads, no posted buffer), the `header_pairs` run (a third header capture slot), the router's patch above banks 2 and
3 (the static row register kept as a copy at each pin channel, `runs/base_regs_01.rst`, design review rows P1 to P7;
the SID address words and event counters kept outside the register file, `runs/base_sid_01.rst`, rows G1 to G7 and
F1 to F15), and the two reset mends of commit `ebf387c`.

Closed:
- Hold in clean rebuilds. Builds of commit `5b93542` on two other machines failed sign-off on one path at FF, -0.78
  ps from `scan_in[3]` to a scan flop's SI pin in both modes, where this machine's rebuild (run `base_route_17`)
  gave +1.6 ps, the figure of run `base_route_16`; the cause of the 2.4 ps between machines was not found. The
  path's input buffer was already in RVT, so the ECO stage's Vt swaps could not slow it. The ECO stage's
  rebuffering step now also puts a slow buffer (BUFx2 in RVT) beside the pin of every endpoint still under 5 ps of
  hold slack whose setup slack is at least 60 ps (`flow/eco_rebuffer.tcl`, `mk/eco.mk`). In run `base_route_17` it
  buffered that path and two others, and sign-off gives hold +5.8 ps at FF (+22.1 ps on the `scan_in[3]` path); in
  run `masq_route_12` it buffered five, and hold is +5.2 ps.
- Resets aimed at state that a reset elsewhere leaves idle (`doc/verification.rst`, Resets that meet a learn, a
  write or a waiting command). `reset_core` sweeps a core reset over each cycle of one `AGE_INTERVAL` write and of
  one learn, and `reset_ring` drops, by a ring reset, the request of a `ROW` that waits for restores held by
  `net_tx`. With the bench before them, two one-line faults passed all twelve base runs: the reset of
  `learn_pending` in `rsfp_hcache_tag` removed, and the move to `STATE_IDLE` in `rsfp_regs` when a static command
  ends after its request has fallen removed. Each now fails one run in both revisions (`reset_core`: a learn
  counted after the reset; `reset_ring`: the next access times out), and so does, in base, the reset of the access
  state removed.
- The global route stage's repairs build their buffer trees on CUGR's routes, and a net routed round the crowded
  north band through the south one got its buffers along the detour (runs `base_route_15` and `masq_route_10`).
  The stage now moves every repeater more than 10 um outside the box of its tree's pins back to that box before
  each route (`flow/detour_repeaters.tcl`). After the stage, 55 such repeaters are left in base and 79 in masq, all
  beside boxes over the macro row, against 759 and 744 before. With the ECO stage's
  rebuffering step (`mk/eco.mk`), which split the one net left over the slew limit, the base revision was signed
  off in run `base_route_16` (setup +6.7 ps at SS, hold +1.6 ps at FF).
- The two reset mends, each with a testbench run that fails on the RTL before it and passes after it, in both
  revisions (`reset_ring_edges` and `reset_core_closed`, `doc/verification.rst`). The ring reset run
  `reset_ring` now sends its access at the third `ring_clk` edge after the rise, and the interface note, integration
  notes and plan give the frames around the end of a ring reset edge by edge.
- The reference model and the Murphi messages model drop a learn whose key equals a static entry's as
  `LEARN_DROP_PINNED`, as the design does. The `headers` run meets such a key twice with exact learn counters and
  fails in both revisions with the model as it was (`doc/verification.rst`, Learns of a static key).
- The global route stage and the masq revision's slew rounds repair under the barred-cell list, which the stage sets
  once after it reads its database. `make barred` checks a database for barred masters (`scripts/check_barred.tcl`;
  seen to fail on a copy with one `INVxp67`, `make barred-fault`). The final databases of both revisions hold no barred master.
- CI runs both revisions: the masq patch is applied before any job (a patch that no longer applies exactly stops CI
  at once), and the masq revision's lock, design, bench, coverage, mutants and four-state check run beside the
  base's. A rehearsal of `.ci/run` on a clean clone of commit `03ba8df` with an empty HOME passed in 17 min 27 s (and on `847eac5`, the last commit that changed code, in 15 min 53 s).
- RTL of every unit at full size, with NUM_SIDS set to 4. The testbench and reference model pass in both revisions
  (bench, coverage and mutants in sign-off's runs of `base_route_17` and `masq_route_12`).
- Murphi models of the header cache (`make model`), the four-state reset check and the scan shift check.
- The clock tree designed from the floorplan (`runs/base_clock_01.rst`): band trunks, one branch per band at each
  macro column, a gate at the head of each group, macro clock pins on their own buffers.
- The power grid derived from the 3% budget (`runs/base_pdn_01.rst`), the outline frozen at RTL freeze (die
  38,160.9 um2), and the global route's layer range that lets CUGR use M2 (`runs/base_groute_03.rst`).
- The masq revision's rules, cycle tables and design review (rows C2 and Q1 to Q10), its reference model, the drop as
  `eco/masquerade/0001-masquerade.patch`, and its floorplan from the base's final database. `make compare_pins`
  compares every pin of the two final databases. On the final databases of runs `base_route_17` and `masq_route_12` all 1,285 pins are equal, and sign-off's
  `frozen` check passes.

Open:
- Masq setup at SS (run `masq_route_12`): -30.6 ps on 3 endpoints, from the port `net_rx_tvalid` through the input
  skid's accept logic, two long-wire buffers and a fanout tree of five buffers to its 280 data flops, whose clock
  arrives 50 ps before the port budget's reference register. This is the path of runs `masq_route_10` (-29.2 ps)
  and `masq_route_11` (-31.7 ps), which the return of repeaters on detours did not reach. Every gate and buffer on
  it is in SLVT after the ECO stage, and the capture flop stays in LVT since scan flops are barred from repair. The
  masq revision is not signed off (SIGNOFF OPEN), so release 1.0 is not declared. Its build ran at six threads, and
  `make signoff` builds it at eight, whose routes were not run here.
- Base macro clock leads: tag RAM 0 at 19.0 ps (write) and 22.4 ps (read) at FF, under R10's 30 ps (28.1 and 29.8 ps in run
  `base_route_15`). Both buffers are BUFx12f in SLVT already, so the ECO stage's lead step cannot raise them; a
  stronger buffer or an earlier feed belongs to the tree's stage (`trim_macro_clocks` in `flow/cts_repair.tcl`).
- The bar of zero CUGR overflow before a detailed route is not met (262 for base and 539 for masq), though both
  detailed routes end clean. The global route stage's estimate still misses the extracted routed wires by about
  46 ps (base) and 47 ps (masq) on the worst path (140 ps in run `base_route_15`). The remote groups are not held in place
  (design review rows G5 and F12).
- The ECO stage's own repair is by Vt swaps only. Its full path (buffers, resizing and rerouting, `ECO_REPAIR=full`)
  fails (`runs/base_route_06.rst`), and upsizing in place for slew (`ECO_UPSIZE=1`) is off; in a trial on run
  `base_route_16` it found no stronger driver that mended net9434. The rebuffering step's route restarts in a new
  process after DRT-1231 (once in runs `base_route_16` and `base_route_17`, on a scan enable pin it had not
  touched); the detailed route
  stage's own restarts (`flow/route_retry.tcl`) run in the same session, which in run `masq_route_09` kept a stopped
  attempt's markers until a round in a session of its own.
- The mutant of a tag RAM write clock inverted survives, as `doc/verification.rst` explains.
- The reset sweeps of `reset_core` and the held `ROW` of `reset_ring` aim at cycles read off the current RTL; no
  check in the bench tells when a later RTL moves those cycles out of the sweeps' windows
  (`doc/verification.rst`).
- The 2.4 ps between this machine's base build and two others' on the `scan_in[3]` path is not explained; the ECO
  stage's 5 ps hold margin covers it on the paths it buffers, and sign-off on another machine was not run here.
- Cache scenario C3 does not always meet both keys in one set: at seed 1 its flow is learned into way 1, since a
  flow of interface 40 holds way 0 of set 3, and the `BEGIN` of C3's static write removes it. The `headers` run's
  learns of a static key set that case up on every seed (`doc/verification.rst`).

`make route_resume DRT_RIPUP=1`, which cleared run `base_route_12`'s last marker at commit `8e9eac3`, stays in the
tree outside the default build and CI; the new routes end with no marker and do not need it.

## Use

The test command, which CI runs:

```
make ci NUM_CORES=8
```

It runs the function checks (`signoff` with lock, design, bench, coverage and mutants) and the four-state check on
both revisions. The masq revision's patches are applied first, and a patch that no longer applies exactly fails CI.
For the base it also runs the flow through global placement with its timing report, the floorplan check, the early
sign-off run, the barred-cell check and its fault case, and the scan shift and gate-level reset checks on the
globally placed database. Coverage (90% of lines and branches) is part of it, with
no exclusion. At global placement the cells are not yet legal, so the floorplan check leaves out its test for cells
in the pin channels and in the read chain funnel and prints that it did; `make check` on the placed stage runs it.

The flow runs stage by stage into `build/$(REVISION)/`, each stage from the database of the one before, and a stage
runs again only when the content of its scripts changes:

| Target | Stage or check |
| --- | --- |
| `make synth`, `floorplan`, `scan`, `tapcell`, `pdn` | synthesis to the power grid (`1_synth.v` to `5_pdn.odb`) |
| `make place` | global placement, scan stitching, port buffers, repair, detailed placement (`8_detail_place.odb`) |
| `make cts`, `make cts_repair` | clock tree, macro clock pins, restitched chains, setup and hold repair |
| `make global_route`, `make detail_route`, `make eco` | routing and the ECO on the routed database (`11_global_route.odb`, `12_detail_route.odb`, `13_eco.odb`) |
| `make final`, `make gds`, `make views` | fill and final database, GDS, hand-off views in `views/` |
| `make report`, `check`, `early`, `image`, `congestion` | placed timing, floorplan check, early sign-off, layout picture, trial global route |
| `make clock_report`, `make cell_mix`, `make barred` | clock tree figures at each corner, SLVT share, barred masters in a stage's database |
| `make scan-shift`, `make xcheck-netlist` | scan shift through every chain, four-state reset check on a netlist |
| `make bench`, `mutants`, `model`, `model-mutants` | testbench, mutants, Murphi models |
| `make demand_trace` | wire demand by unit and bus class, on a build with `SYNTH_HIERARCHICAL=1` |
| `make band_cut` | nets crossing the north band at given x, by the register or port that starts them |
| `make masq_source`, `make ... REVISION=masq` | masq copy of `rtl/`, `tb/` and `model/` with `eco/masquerade/*.patch` applied, then any stage |
| `make compare_pins` | every pin of the base and masq final databases compared |
| `make signoff` | both revisions rebuilt to their views, signed off, the project's scripts, then the pin comparison |

The global route stage repairs under the barred-cell list. Before its first route and before each incremental route
it moves every repeater that lies more than `GRT_DETOUR_LIMIT` (10 um) outside the box of its tree's pins back to
that box (`flow/detour_repeaters.tcl`), since its repairs build their buffer trees on CUGR's detours. While setup
fails after its last incremental route, it runs up to `GRT_SETUP_ROUNDS` (3) rounds of setup repair and incremental
routing. `GRT_REPAIR=0` leaves the repairs
out of the global route stage and `DRT_END_ITERATION` caps the detailed router's passes; run `base_route_01` used both, and run `base_route_02` capped the route at seven passes. `make route_resume`
routes `12_detail_route.odb` again in place, from its wires, for a route that ended at its cap with markers left
(run `masq_route_06`); with `DRT_RIPUP=1` it first takes the wires off every signal net that a marker names. A route
of the full 64 passes that ends with markers gets up to `DRT_RIPUP_ROUNDS` (2) such rip-up rounds of
`DRT_RIPUP_ITERATION` (20) passes in the `detail_route` stage itself, each in a session of its own, as run
`base_route_12`'s last marker needed. The
stages after it then run again with `make`; where the route's own scripts changed after the route,
`make -o BUILD_DIR/12_detail_route.odb ...` keeps make from routing anew from the global route. The ECO stage extracts the routed database, reads the
constraints after the extracted wires (so that the port budgets' reference register stands at the routed mean clock
arrival, as in sign-off), and by default repairs setup to `ECO_SETUP_MARGIN` ps (5.0), slew by swapping drivers to a
faster Vt, and then hold to `ECO_HOLD_MARGIN` ps (1.0), with Vt swaps only, which keep every cell's size, pins and
wires (`ECO_REPAIR=vt`); `ECO_REPAIR=0` writes the database through without repair, and `ECO_REPAIR=full` repairs with
every move and routes the changed nets again, a path that fails at present: the extraction at the stage's start
changes the routed wires in the session, so that the detailed router finds violations everywhere
(`runs/base_route_06.rst`).
`PLACE_DENSITY`, `STRIP_ANCHOR=1`, `COUNTER_ANCHOR=1` and `PORT_ANCHOR=1` are the global placement trials of run
`base_groute_03` (`COUNTER_ANCHOR=1` looks for the counters in the register file, where they no longer are, and stops), `MOUTH_DENSITY` that of run `base_route_03` and `CAPTURE_SOUTH` that of run `base_route_04`; the
flow leaves them at their defaults. For the masq revision, `mk/masq_place.mk` sets `MOUTH_BOX`, `MOUTH_BOX_DENSITY`
and `FIFO_HOLDOUT`, which cap the cell density under the middle channel's south mouth and hold the restore FIFO
entries beside it (run `masq_route_07`), and `mk/masq_route.mk` gives its global route rounds of slew repair after
the last incremental route (`flow/global_route_masq.tcl`, up to `GRT_SLEW_ROUNDS`). In both revisions `mk/eco.mk`
adds two steps after the ECO stage's Vt repair: `eco_lead` (macro clock leads by Vt swaps, within R10's window less
`ECO_LEAD_MARGIN` ps) and `eco_rebuffer`, which puts a buffer halfway along each net still over the slew limit and
a slow buffer (`ECO_HOLD_BUFFER_CELL`) beside each endpoint pin still under `ECO_HOLD_BUFFER_MARGIN` ps of hold
slack where setup has `ECO_HOLD_BUFFER_SETUP` ps to spare, and routes the split nets while every other net keeps its
wires. The stage keeps `13_eco_vt.odb`, `13_eco_lead.odb` and
`13_eco_rebuffered.odb`.
`TRIAL_ADJUSTMENT` routes a trial with one share held back on M2 to M7 in place of the flow's shares by layer. Set `REVISION` to choose the revision. The full sign-off run is
`signoff run signoff/recanati_sfp.toml -D revision=base`.

The project needs these tools, as installed on the build machine: `signoff` (the sign-off command, the only judge of
sign-off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog 13 (the gate-level checks fail with version 12), KLayout with its Python module
(`$PYTHON_EXE`) and `jq`. `make model` needs `rumur` and a C compiler.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog, one module per file; the top is `recanati_sfp` |
| `tb/`, `model/` | testbench, reference model, SRAM models, unit testbenches, Murphi models |
| `constraints/` | SDC for the func and shift modes |
| `flow/`, `Makefile`, `mk/` | synthesis configuration and the OpenROAD stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | interface, plan, design review, verification, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | test cases written by the project |
