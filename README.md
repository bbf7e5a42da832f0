# Recanati-SFP

Recanati-SFP is the SRv6 service-function proxy of one 200G port of a host-edge DPU, built as one flat hard block in
ASAP7 at 1.0 GHz. Packets from the network arrive on a 256-bit AXI4-Stream path (`net_rx`), lose their outer IPv6
header and SRH, and go to a service (`svc_tx`). Packets that come back (`svc_rx`) get their header again from a
header cache of two tag SRAMs and six data SRAMs and leave for the network (`net_tx`). Registers sit on a 32-bit
register ring in its own 100 MHz clock. The block is delivered in two revisions in one outline: base, and masq with
the final RTL drop (the masquerading proxy).

![Routed base revision](runs/base_route_12_layout.png)

The picture is the base revision's final database (run `base_route_12`, signal layers M2 to M7): six data banks in a
row across the middle, the two tag RAMs stacked at the east end, the strip path in the north band and the restore
path in the south band.

## Targets and results

The base revision is signed off from clean checkouts: `make signoff-revision REVISION=base NUM_CORES=8`, the base
half of `make signoff`, on an empty build folder at commit `144ba59` (run `base_route_13`) and again at commit
`0af961b` as the base half of the release build (run `base_route_14`), built RTL `8806d73` from synthesis to the
hand-off views, and its full `signoff run signoff/recanati_sfp.toml -D revision=base --record -j 2` ended in SIGNOFF
PASS with 28 checks passing (figures in `runs/signoff.csv`); the project's scripts then ran on the same final
database (see Status). The detailed route stage cleared the route's one last marker by its own rip-up round. Every
figure of those builds equals run `base_route_12`'s, whose final DEF and netlist they reproduce byte for byte
(`runs/base_route_12.rst`, `runs/base_route_13.rst`, `runs/base_route_14.rst`); the figures below name run
`base_route_12`, whose pictures are committed, and hold for all three. Run `base_route_11` is given for comparison.
The masq revision is not signed off. Its newest build is the release build's masq half (run `masq_route_09`, commit
`8eb5186`), whose sign-off run was stopped part way by the end of a session; its figures are in the table's Masq
column, with run `masq_route_07`'s (picture `runs/masq_route_07_layout.png`) where marked (07).

| Target | Specification | Base (`base_route_12` to `base_route_14`) | Masq (`masq_route_09`, its sign-off stopped part way; (07): run `masq_route_07`) | `base_route_11` | `base_route_10` | First pass | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock | core_clk 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | +5.1 ps worst setup slack at SS (func) | +1.5 ps at SS (func), from sign-off's timing reports; the `slack` check's one failing item is the pending row that no miss needs any more | +1.0 ps | +5.9 ps | -708 ps, 2,610 endpoints | signoff slack |
| Hold | 8 ps uncertainty, at SS and FF | +4.2 ps (FF) | +2.6 ps (FF) | +3.8 ps | +4.7 ps | -105 ps, 1,460 endpoints | signoff slack |
| Strip latency | at most 11 cycles | 10 cycles | `bench` passes; 10 cycles (07) | 10 | 10 | 10 | signoff bench |
| Restore latency | at most 11 cycles | 9 cycles | `bench` passes; 10 cycles (07) | 9 | 9 | 9 | signoff bench |
| Strip rate | 256 Gb/s | 256.0 Gb/s | `bench` passes; 256 Gb/s (07) | 256.0 | 256.0 | 256.0 | signoff bench |
| Restore rate | 256 Gb/s | 256.0 Gb/s | `bench` passes; 256 Gb/s (07) | 256.0 | 256.0 | 256.0 | signoff bench |
| Size | about 47,000 cells as placed; planned at about 57,700 synthesized (base) and 62,300 (masq) | 52,784 cells after synthesis (sign-off's count), 60,668 in the final database with 1,435 tree cells and 1,248 hold buffers | `size` passes; 60,271 after synthesis, 69,561 in the final database (07) | 52,784; 60,353 | 52,784; 60,352 | 57,710 and 74,292 | signoff size, `make clock_report`, `make cell_mix` |
| Starting utilization | 50% at 1.6:1 | 49.6% at the floorplan in the frozen outline (core 241.06 x 151.2 um, die 38,160.9 um2); 56.4% routed | 56.7% at the floorplan in the base outline; 64.4% routed (07) | 49.6%; 56.2% | 49.6%; 56.2% | 50.0% | `build/base/reports/outline.txt`, `make check` |
| SLVT share | at most 35% of cells | 7.3% | 8.5% (07) | 7.8% | 7.4% | 6.9% | `make cell_mix` |
| Clock tree | core_clk skew at most 60 ps at SS, extracted | 33.9 ps at SS, 30.4 ps at FF; port registers within 11.6 ps of the mean at SS | 41.1 ps at SS, 37.4 ps at FF (07) | 34.0 ps | 32.5 ps | 229 ps | `make clock_report CLOCK_STAGE=final` |
| Port register skew | 5% of the period | within it (sign-off's `clocks` passes), 10.3 ps | within it (`clocks` passes), 14.2 ps (07) | 10.7 ps | 15.6 ps | 66 ps | signoff clocks, `make clock_report` |
| Clock pin slew | at most 60 ps at TT | 40.9 ps | 47.9 ps (07) | 38.8 ps | 36.9 ps | 181 ps | `make clock_report` |
| Macro clock lead | 30 to 50 ps at FF (R10) | 37.4 to 46.8 ps on all ten pins | 41.9 to 46.7 ps on all ten pins after the lead step (its own report, measured as `make clock_report` measures; the script has not run on this build); 50.4 to 55.0 ps on three tag RAM clocks (07, miss) | 37.2 to 47.9 ps | 27.7 ps on bank 3 (miss), 34.4 to 44.4 ps on the other nine |  | `make clock_report CLOCK_STAGE=final` |
| Static IR drop | 3% per rail | 0.92% VDD, 0.74% VSS | passes (`ir`) | 0.92%, 0.74% | 0.92%, 0.74% | VSS 23.8% | signoff ir |
| Routing | M2 to M7 signals, M8 and M9 power | no router marker (one after 64 passes, cleared by the resumed route); LVS with no short; DRC with no rule beyond a stock block's on the deck's 80 windows | no router marker after the detailed route's second rip-up round; LVS passes; DRC not reached (passes in 07) | no marker after 8 passes | no marker after 9 passes, no short | 17,571 markers, 823 shorts | signoff routing, drc, lvs |
| Electrical | Liberty's and the SDC's limits, a buffer at each port | no slew, capacitance or port miss at any corner (worst slew 0.298 ns at SS); every port buffered | 1 slew pin at SS, 0.3285 ns at `payload_beat[123]` (miss) | 1 at SS, 0.3213 ns (a scan hop) | 1 at SS, 0.3241 ns (a read chain link) |  | signoff electrical |
| Power |  | 79.2 mW on the workload (the macros' share is their stated power, an estimate) | 80.8 mW (07) | 79.2 mW | 79.2 mW | 80.9 mW | signoff power |
| Mutants | 26 of 30, and 14 of 20 in control | pass, 29 of 30 and 20 of 20; the mutant of a tag RAM write clock inverted survives | pass (07) | pass | pass | 28 of 30, 20 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | pass, no exclusion (99.4%, 99.2%) | pass | pass | pass | 99.4%, 99.2% | signoff coverage |

On the final database of run `base_route_12` the project's scripts pass: `scripts/scan_shift` (16 chains, 16,292 scan
flops), the gate-level four-state reset check (3,311 core and 327 ring cycles), the floorplan check on `13_eco`
(56.4%, the read chain funnel free of cells), `make cell_mix` (7.3% SLVT) and `make clock_report`, whose ten macro
clock leads lie at 37.4 to 46.8 ps at FF, within design review R10's 30 to 50 ps.

The figures of the closure work, each from the run named:

| Figure | First pass | Now | Source |
| --- | --- | --- | --- |
| Cells after synthesis (base) | 57,710 | 51,398 at `5922ca4`; 52,482 with the static row copies (`ea1df7e`), the RTL of run `base_route_06`; 52,792 with the SID address words and counters outside the register file (`c48ca72`, in the RTL now) | `make synth`, `runs/base_regs_01.rst`, `runs/base_sid_01.rst` |
| CUGR wire overflow at 0.3, placement trial of the static row copies | | 485 against 752 with one row register; patch above banks 2 and 3 eased (M2 20.9% of cells over, against 26.4%) | `runs/base_regs_01.rst` |
| CUGR wire overflow, placement trial of the SID address words and counters outside the register file (three threads) | | 103 against 485; patch above banks 2 and 3 at M2 73% median with 6.0% of cells over (88% and 20.9% before), M4 78% and 1.9% | `runs/base_sid_01.rst` |
| Cells after synthesis (masq) | | 58,468; 10,536 um2 of cells with scan flops against the base's 9,271, so 55.1% starting utilization in the base outline | `make synth REVISION=masq` at `48edb89`, outline report of `flow/floorplan.tcl` on its netlist |
| CUGR wire overflow at 0.3, placed | 122,214 | 1,466 | `runs/base_groute_03.rst`, build at `1dbb252` |
| CUGR wire overflow at 0.3, after the tree | 145,925 | 2,947 (105,390 on the `5922ca4` trial before the layer fix) | `runs/base_groute_03.rst` |
| CUGR wire overflow at 0.3, global route stage | 145,925 | 2,585, setup -11 ps and hold +4.3 ps after repair (global-route parasitics) | `runs/base_route_02.rst` |
| CUGR wire overflow, global route stage, tracks held back by layer | | 1,565, setup -5.4 ps and hold +5.2 ps after repair (global-route parasitics) | `runs/base_route_03.rst`, build at `834d211` |
| CUGR wire overflow, global route stage, static row copies and port buffers | | 964, setup -20.0 ps and hold +5.1 ps after repair (global-route parasitics); 943 hold buffers after the tree | `runs/base_route_06.rst` |
| CUGR wire overflow, global route stage, remote registers (RTL `8806d73`) | | 213, setup -5.6 ps and hold +5.0 ps after repair; 394 router markers after eight passes, 255 of them Rect Only on the clock trunk's doubled wires, 9 above banks 2 and 3; sign-off -4.55 ps setup | `runs/base_route_07.rst` |
| CUGR wire overflow, global route stage, trunk at minimum width and tie cells one to a load | | 221, setup +4.25 ps and hold +1.00 ps after repair; 40 router markers after 21 passes (507 after eight) | `runs/base_route_08.rst` |
| CUGR wire overflow, global route stage, read chain funnel and link padding, 20% slew margin | | 207, setup +3.25 ps and hold +5.16 ps after repair; M2 over capacity in 38 of the 525 global-route cells at the middle channel's south mouth (101 in `base_route_08`) | `runs/base_route_10.rst` |
| CUGR wire overflow, global route stage, x2 drivers on the long links and the macro clock aim window | | 204, setup -35.92 ps and hold +5.05 ps after repair (one strip input bit to the capture slots, after the last incremental route); -85.72 ps after the detailed route, +2.10 ps after the ECO stage's 334 Vt swaps | `runs/base_route_11.rst` |
| CUGR wire overflow, global route stage, 30% slew margin | | 204, setup +4.94 ps and hold +5.05 ps after repair (1,161 buffers in 625 nets against 842 in 474 at 20%); no slew pin over the limit after the route; one router marker after 64 passes, cleared by the resumed route | `runs/base_route_12.rst` |
| Router markers | 18,522 after 2 passes | 10,898 after 7 passes (capped, flat 0.3); 4,456 after 7 and 2,417 after 11 passes with the shares by layer, route stopped for time, 2,303 of them in the north band above banks 2 and 3; 909 after 8 passes with the static row copies, 457 of them there; 40 after 21 passes with the remote registers and the trunk rule fixed, all in one patch at the south mouth of the channel between banks 2 and 3; none after 9 passes with the read chain funnel under that mouth, and none after 8 in `base_route_11` | `runs/base_route_02.rst`, `runs/base_route_03.rst`, `runs/base_route_06.rst`, `runs/base_route_08.rst`, `runs/base_route_10.rst` |
| core_clk skew at SS, placement parasitics | 127 ps | 30.7 ps (38.0 ps on a CUGR route) | `runs/base_clock_01.rst` |
| Clock pin slew at TT | 181 ps (routed) | 29.4 ps (placement parasitics) | `runs/base_clock_01.rst` |
| Hold buffers | 10,867 | 1,589 after the tree, 16 more at global route | `runs/base_groute_03.rst`, `runs/base_route_02.rst` |
| Static IR drop, own analysis of the first pass's cells | 23.8% VSS | 1.1% VSS, 1.2% VDD | `runs/base_pdn_01.rst` |
| Masq placement and tree | | +0.9 ps placed; 17,294 registers, skew 32.7 ps at SS (placement parasitics); 1,917 hold buffers; +1.4 ps and +10.0 ps after the tree | `runs/masq_route_01.rst`, build at `834d211` |
| Masq global route stage | | 3,747 of CUGR overflow (5,143 at a flat 0.3), setup +4.5 ps and hold +5.1 ps after repair | `runs/masq_route_01.rst` |
| Masq route and sign-off | | 11,809 router markers after ten passes; setup -9.5 ps and hold -3.9 ps at sign-off (port paths); 24 checks pass, `frozen` included; pins equal to the base's | `runs/masq_route_02.rst` |
| Masq global route stage, static row copies and port buffers | | 2,674 of CUGR overflow, setup -25.9 ps and hold +5.2 ps after repair, 1,470 hold buffers after the tree, every port buffered | `runs/base_route_06.rst` (run `masq_route_03`) |
| Masq route, current RTL (`8806d73` with the masq patch) | | 807 of CUGR overflow, setup +5.05 ps and hold +3.95 ps after repair; 45 router markers after 15 passes, 41 of them in the base's last patch; ECO stage +5.55 ps setup, slew misses 125 to 54; pins equal to the base's | `runs/masq_route_04.rst` |
| Masq route with the base's read chain funnel | | 798 of CUGR overflow, setup -3.86 ps and hold +5.05 ps after repair; 414 router markers after 14 passes, all under the middle channel's south mouth, when the route was stopped (45 after 15 passes in `masq_route_04`) | `runs/masq_route_05.rst` |
| Masq bench | | 10 and 10 cycles, 256 Gb/s both ways, bench, coverage and mutants pass | `make bench REVISION=masq`, `make mutants REVISION=masq` |

Most of the bands' apparent shortage of horizontal tracks came from the global router: OpenROAD's CUGR takes the
lowest layer of its range for pin access, so with `-signal M2-M7` it laid no wire on M2. The global route now starts
its range at M1 with M1's capacity held back, and the overflow after the tree fell from 105,390 to 3,844 on the same
database (`runs/base_groute_03.rst`). The global route now also holds back more of M2 and M3, where the cells' pins are
reached, and less of M5 to M7 (half, 40%, 30% on M4 and 15%), which sent the long wires up: the overflow at the global
route stage fell from 2,585 to 1,565 and the detailed router's markers to about half in every pass
(`runs/base_route_03.rst`). What remains of the overflow lies in the middle of both bands on M2 and M4, and the bar of
zero CUGR overflow before a detailed route is not met. The router's last markers gather in one patch of the north band
above banks 2 and 3 and the pin channel between them.

The base synthesizes to 51,398 cells, about a tenth over the specification's estimate of about 47,000 cells as placed,
before the tree, repair and hold buffers. The planned size was corrected to what the frozen RTL gave, about 57,700
synthesized cells for base and 62,300 for masq (`doc/plan.rst`, Units), and the RTL changes for the bands' routing
then took 6,942 cells out. NUM_SIDS is at its smallest accepted value, 4, and nothing was padded. The locked
`cells = 94000` is the size check's ceiling (it is multiplied by 1.5), not the planned size; `signoff/pending`
keeps the gap to the estimate as a project row.

## Status

RTL freeze was declared at commit `f83e94f`. The RTL changes since then name their reason in their commit messages:
the routing congestion of `base_route_01` and the global-route trials (bank-side staging and read chain, one-hot FIFO
reads, no posted buffer), the `header_pairs` run (a third header capture slot), and the router's patch above banks 2
and 3 (the static row register kept as a copy at each pin channel, `runs/base_regs_01.rst`, design review rows P1 to
P7; the SID address words and event counters kept outside the register file, `runs/base_sid_01.rst`, rows G1 to G7
and F1 to F15). Runs `base_route_07` to `base_route_14` and `masq_route_04` to `masq_route_09` are of the current RTL (`8806d73`);
`masq_route_02` is of the RTL before the last two changes (`5922ca4`).

Closed:
- Sign-off of the base revision from a clean checkout: `make signoff-revision REVISION=base` at commit `144ba59` on an
  empty build folder (run `base_route_13`) ends in SIGNOFF PASS (28 checks) with the project's scripts passing on the
  same final database, as run `base_route_12` did on a build by steps; no `recanati_sfp-base` row is left in
  `signoff/pending`. The last slew misses (a read
  chain link in run `base_route_10`, a scan hop in run `base_route_11`) were mended by x2 drivers on the long links
  and a 30% slew margin at the global route stage; the route's one last marker by `make route_resume DRT_RIPUP=1`.
- RTL of every unit at full size, with NUM_SIDS set to 4. Header staging sits at the banks on one 256-bit header bus,
  the banks' read data reaches the splice on one chain, and three capture slots keep the strip input at one beat a
  cycle.
- The testbench and reference model, twelve bench entries, all passing, with the runs `header_pairs` (back-to-back
  dynamic packets at every header length, design review C1) and `late_learns` (learns answered late behind restore
  lookups). Coverage (99.4% of lines, 99.2% of branches) and mutants (29 of 30, 20 of 20) pass, in CI.
- Murphi models of the header cache (`make model`), the four-state reset check and the scan shift check.
- The clock tree designed from the floorplan (`runs/base_clock_01.rst`): band trunks, one branch per band at each
  macro column, a gate at the head of each group, macro clock pins on their own buffers. Every post-tree repair
  holds to the barred-cell list. The trunk's non-default rule keeps each layer's minimum width with twice the
  spacing, since the kit draws no doubled M4 to M7 wire (`runs/base_route_07.rst`). On the final database of run
  `base_route_11` it gives 34.0 ps of skew at SS, port registers within sign-off's limit, 38.8 ps of clock pin slew
  at TT and 1,248 hold buffers, and sign-off's `clocks` check passes. Each macro clock buffer is aimed at a lead of
  38 to 42 ps at the tree stages, inside design review R10's 30 to 50 ps by the drift that routing gave, and the ten
  leads end at 37.2 to 47.9 ps at FF on the extracted final database (`runs/base_route_11.rst`).
- Routing and LVS of the base revision: the detailed routes of runs `base_route_10` and `base_route_11` end with no
  marker after nine and eight passes, and sign-off's routing and LVS checks pass; their pending rows are removed. The cause of the last patch was
  the read chain's link cells gathered under the south mouth of the channel between banks 2 and 3; a funnel of hard
  blockage under that mouth cleared it (`runs/base_route_10.rst`, design review rows K1 to K7), and the floorplan
  check holds the funnel.
- DRC: sign-off's deck, on the 80 of the die's 400 windows it draws, finds no rule beyond those that stock blocks
  break, in runs `base_route_08`, `base_route_10` and `masq_route_04`; the width and bend errors of earlier runs came
  from the doubled trunk wires. The base and masq DRC rows are removed.
- Setup and hold at sign-off: +5.1 ps at SS and +4.2 ps at FF in both modes (run `base_route_12`; +1.0 ps and
  +3.8 ps in run `base_route_11`); the slack check passes.
- A buffer between every port but the clocks and its logic, put in at placement and kept through the scan restitch;
  sign-off's port check passes. One tie cell for each load, put in at the global route stage.
- Static IR drop within 3% on both rails in sign-off's `ir` check (0.92% on the worse rail in runs `base_route_10` and
  `base_route_11`).
- The power grid derived from the 3% budget, and the cause of the first pass's VSS drop (the macro halo's edge on a
  rail, which lost its vias) fixed (`runs/base_pdn_01.rst`).
- The demand trace by unit and bus class (`runs/base_trace_01.rst`) and the pins in byte order
  (`runs/base_lever2_01.rst`).
- The outline frozen at RTL freeze (die 38,160.9 um2), and the global route's layer range that lets CUGR use M2
  (`runs/base_groute_03.rst`).
- The masq revision: its rules in the interface note, its cycle tables and their design review (rows C2 and Q1 to
  Q10), the reference model and its cycle check, the drop as `eco/masquerade/0001-masquerade.patch`, and its
  testbench runs; its bench, coverage and mutants pass. `make REVISION=masq` applies the patch to a copy, the masq
  floorplan takes die, core, pins and macros from the base's final database, and `make compare_pins` compares every
  pin of the two final databases; on the final databases of runs `base_route_05` and `masq_route_02` all 1,285 pins
  are equal, and sign-off's `frozen` check passes.
- `make signoff` rebuilds base and masq, runs sign-off and the project's scripts on each and compares the pins. Its
  base half has run in full from clean checkouts twice, each ending in SIGNOFF PASS with the project's scripts
  passing and a final DEF and netlist identical to run `base_route_12`'s: run `base_route_13` (commit `144ba59`) and
  run `base_route_14` (commit `0af961b`, 4 hours 37 minutes), the base half of the release build (`runs/base_route_14.rst`).
  The release build's masq half ran in the same checkout, moved to commits `5b7ae25` and `8eb5186`, whose base
  inputs have the same fingerprints (run `masq_route_09`); it is not signed off (see Open).
- The masq revision's routing options (`mk/masq_route.mk`, `mk/masq_eco.mk`, run `masq_route_08`), from the causes read on run
  `masq_route_07`'s databases: the global route ends with rounds of slew repair, since its last incremental route
  had taken strip data bit 79 374 um round by the south edge for 130 um between its pins (0.81 ns of slew in the
  stage's own report, the cause of the 26.2 ps setup miss); on that run's tree the round left no pin over the limit
  and setup at +2.67 ps at the global route. After the ECO stage's Vt repair, each macro clock buffer's Vt is
  swapped for its lead at FF on the extracted routed wires (the tag RAMs' 55.0, 53.3 and 50.4 ps became 46.2, 46.0
  and 42.6 ps). A step that buffers each net still over the slew limit halfway along its routed path and routes the
  split nets alone (`ECO_STEPS += eco_rebuffer`) is in the flow but left out (see Open). As with the ECO stage's full path (run `base_route_06`), a database written from a session
  that has extracted its wires gave the detailed router violations everywhere (1.78 million by 30% of its first
  pass), so the new steps make their edits on clean copies and write before they extract.
- CI in about 25 minutes: the function checks run beside synthesis and placement, then the placed database's checks
  beside the scan and reset checks. A clean-checkout rehearsal of `.ci/run` with an empty HOME at commit `66421fd`
  passed in 25 min 26 s while two routes used 15 threads beside it; in sequence it took 28 minutes at the stop of
  commit `6ce5436`.

Open:
- The bar of zero CUGR overflow before a detailed route is not met (204 in runs `base_route_11` and `base_route_12`), though the detailed
  route now ends clean. The remote groups are not held in place (design review rows G5 and F12).
- The ECO stage repairs by Vt swaps only; its full path (buffers, resizing and rerouting) is not in the flow
  (`runs/base_route_06.rst`). The masq revision adds Vt swaps for the macro clock leads; its step for buffers on
  nets over the slew limit is off (below). The detailed router writes
  no database before its last pass, so a long route is capped by `DRT_END_ITERATION`.
- The masq revision is not signed off. Its newest build is the release build's masq half (run `masq_route_09`,
  `runs/masq_route_09.rst`: the checkout of run `base_route_14`, taken up at commit `8eb5186` from the global route,
  eight threads). With the routing options of run `masq_route_08` the global route's slew round left no pin over the
  limit (setup +2.67 ps, hold +5.21 ps), the detailed route ended with no marker after its second rip-up round, the
  ECO stage's Vt repair took setup from -55.08 ps to +1.52 ps (hold +2.63 ps), and the lead step put the three tag RAM
  clock leads at 45.7, 44.5 and 46.7 ps at FF (54.3, 51.8 and 49.6 before). One pin stays over the slew limit at SS:
  `u_restore_inserter.payload_beat[123]` D at 328.5 ps against 320 ps, at the end of `fifo_read_data[123]`, whose
  `OR4x1_ASAP7_75t_SL` driver is already the fastest flavour (the same net was 2% to 5% over in run `masq_route_07`).
  Its sign-off run (`signoff run ... -D revision=masq --record -j 4` inside `make signoff-revision`) was stopped part
  way by the end of the session: lock, placement, grid, size, design, structure, `frozen` (pins and outline against
  the base's final database), equiv, crossings, LVS, parasitics, corners, macros, bench, coverage, power, routing,
  exceptions, constrained, clocks, sdc and ir had passed (gatesim, rtl, drc and mutants had not ended); `electrical` was open on that one pin; `slack` failed only on its pending row, since setup (+1.5 ps at
  SS) and hold (+2.6 ps at FF) are met at every corner, and the row is removed. The other checks, the project's
  scripts and the pin comparison of `make signoff` did not run on this build.
  The step that buffers such a net halfway along its routed path (`ECO_STEPS += eco_rebuffer`) is off: its first
  trial route ended with 275 markers; since then each net of a pair gets guides on its own side of the old wires
  (8 markers after two passes in trial `masq_route_08t`, all at the buffer on `fifo_read_data[123]`) and each restart
  after DRT-1231 runs in a new process, since a restart in the same session kept the stopped attempt's markers
  (`runs/masq_route_08.rst`). In trial `masq_route_08v` the Makefile's loop started new processes after two DRT-1231 stops, and its third attempt ended its first pass at 386 markers, as the one-process route of `masq_route_08t` did, and was stopped in its second. No masq build has run that step. The cause of the earlier masq routes'
  markers was the crowd under the middle channel's south mouth (runs `masq_route_04` to `masq_route_06`); a density
  cap there and the restore FIFO entries held beside it cleared it.
- The detailed route stage's own restarts after DRT-1231 (`flow/route_retry.tcl`, base and masq) still run in the
  same session. In run `masq_route_09` the first rip-up round so restarted stayed at 2 markers from its fourth pass
  to its last, and the second round, in a session of its own, cleared them; the base's routes have ended clean.
- Release 1.0 is not declared: the masq revision is not signed off, so the pin comparison of the release build and
  `signoff run ... --release` have not run. The release build's base half passed (run `base_route_14`).
- The mutant of a tag RAM write clock inverted survives, as `doc/verification.rst` explains.

## Use

The test command, which CI runs:

```
make ci NUM_CORES=8
```

It runs the function checks (`signoff` with lock, design, bench, coverage and mutants) and the four-state check on
both revisions. The masq revision's patches are applied first, and a patch that no longer applies exactly fails CI.
For the base it also runs the flow through global placement with its timing report, the floorplan check,
the early sign-off run, and the scan shift
and gate-level reset checks on the globally placed database. Coverage (90% of lines and branches) is part of it, with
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
| `make clock_report`, `make cell_mix` | clock tree figures at each corner, SLVT share |
| `make scan-shift`, `make xcheck-netlist` | scan shift through every chain, four-state reset check on a netlist |
| `make bench`, `mutants`, `model`, `model-mutants` | testbench, mutants, Murphi models |
| `make demand_trace` | wire demand by unit and bus class, on a build with `SYNTH_HIERARCHICAL=1` |
| `make band_cut` | nets crossing the north band at given x, by the register or port that starts them |
| `make masq_source`, `make ... REVISION=masq` | masq copy of `rtl/`, `tb/` and `model/` with `eco/masquerade/*.patch` applied, then any stage |
| `make compare_pins` | every pin of the base and masq final databases compared |
| `make signoff` | both revisions rebuilt to their views, signed off, the project's scripts, then the pin comparison |

`GRT_REPAIR=0` leaves the repairs out of the global route stage and `DRT_END_ITERATION` caps the detailed router's
passes; run `base_route_01` used both, and run `base_route_02` capped the route at seven passes. `make route_resume`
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
the last incremental route (`flow/global_route_masq.tcl`, up to `GRT_SLEW_ROUNDS`), and `mk/masq_eco.mk`, after the
ECO stage's Vt repair, the step `eco_lead` (macro clock leads by Vt swaps, within R10's window less `ECO_LEAD_MARGIN` ps), which
keeps `13_eco_vt.odb` and `13_eco_lead.odb`; `ECO_STEPS="eco_lead eco_rebuffer"` adds a buffer halfway along each
net still over the slew limit and routes the split nets (`13_eco_rebuffered.odb`), which is off (run
`masq_route_08`).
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
