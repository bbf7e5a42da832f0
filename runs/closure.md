# Closure figures

The figures of the base and masq closure work on RTL `8806d73` and before, each from the run named. The record of
each run is beside this file, and `runs.rst` holds the run table.

| Figure | First pass | Result | Source |
| --- | --- | --- | --- |
| Cells after synthesis (base) | 57,710 | 51,398 at `5922ca4`; 52,482 with the static row copies (`ea1df7e`), the RTL of run `base_route_06`; 52,792 with the SID address words and counters outside the register file (`c48ca72`) | `make synth`, `runs/base_regs_01.rst`, `runs/base_sid_01.rst` |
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
