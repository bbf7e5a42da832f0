Runs
====

Each row is one run of the flow on the full RTL, at the slow corner with placement parasitics and ideal clocks
unless the stage says otherwise. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - base_place_01
     - 82dd91a
     - detailed placement
     - +12.6
     - 0
     - +7.4 (ideal clocks)
     - not routed
     - not routed
     - 9,508
     - 49.9%
   * - base_place_02
     - 82dd91a
     - detailed placement
     - -49.5
     - -144.5
     - +7.4 (ideal clocks)
     - not routed
     - not routed
     - 9,806
     - 51.4%
   * - base_place_03
     - 685db84
     - detailed placement with a setup repair after legalization
     - +1.3
     - 0
     - not reported
     - not routed
     - not routed
     - 9,805
     - 51.4%
   * - base_place_04
     - e693184
     - detailed placement, from a clean checkout
     - -24.7
     - -181.1
     - +7.2 (ideal clocks)
     - not routed
     - not routed
     - 9,819
     - 51.5%
   * - base_place_05
     - f83e94f
     - detailed placement, from a clean checkout
     - +1.3
     - 0
     - +6.9 (ideal clocks)
     - not routed
     - not routed
     - 9,868
     - 51.6%
   * - base_groute_01
     - 685db84
     - trial global route, stopped at 50 minutes in overflow iterations
     - 
     - 
     - 
     - not reported
     - not routed
     - 9,805
     - 51.4%
   * - base_route_01
     - f83e94f
     - clock tree and post-tree repair (placement parasitics, both corners)
     - -22.4
     - -211.9
     - +0.19
     - not routed
     - not routed
     - 
     - 
   * - base_route_01
     - f83e94f
     - global route with CUGR, no repair (global-route parasitics)
     - -454.5
     - -131,322
     - -120.4
     - 145,925 (wire)
     - not routed
     - 
     - 
   * - base_route_01
     - f83e94f
     - two detailed-route passes, ECO, final and full sign-off (extracted parasitics)
     - -708.5
     - not reported
     - -104.8 (FF)
     - 145,925 (wire)
     - 17,571 router, 1,658 deck
     - 11,168
     - 50.0% at the floorplan
   * - base_clock_01
     - f83e94f
     - clock tree from the floorplan and post-tree repair (placement parasitics, both corners)
     - +5.0
     - 0
     - +10.0
     - not routed
     - not routed
     - 10,578
     - 
   * - base_clock_01
     - f83e94f
     - trial global route with CUGR of the post-tree database, no repair
     - 
     - 
     - 
     - 138,825 (wire)
     - not routed
     - 
     - 
   * - base_trace_01
     - f83e94f
     - detailed placement with the units kept (derived outline 243.2 x 153.4 um), trial global route with CUGR
     - +1.9
     - 0
     - not reported
     - 87,873 (wire, trial)
     - not routed
     - 10,078
     - 50.4%
   * - base_lever2_01
     - f83e94f
     - detailed placement with the units kept on the flat outline, pins as before, trial global route with CUGR
     - +4.3
     - 0
     - not reported
     - 97,021 (wire, trial)
     - not routed
     - 10,125
     - 52.9%
   * - base_lever2_01
     - f83e94f
     - as above with stage columns at the placer's own x
     - +1.3
     - 0
     - not reported
     - 167,755 (wire, trial)
     - not routed
     - 10,185
     - 53.2%
   * - base_lever2_01
     - f83e94f
     - as above with the pins in byte order and no columns (the flow)
     - +2.5
     - 0
     - not reported
     - 91,132 (wire, trial)
     - not routed
     - 10,119
     - 52.9%
   * - base_groute_03 (layers)
     - 5922ca4
     - post-tree repair, CUGR with -signal M1-M7 and M1 held back (was 105,390 with M2-M7)
     - -10.6 (placement parasitics)
     - -118
     - +10.0
     - 3,844 (wire, trial)
     - not routed
     - not reported
     - not reported
   * - base_groute_03 (frozen outline)
     - 1dbb252
     - post-tree repair, CUGR trial
     - +4.0 (placement parasitics)
     - 0
     - +10.0
     - 1,466 placed; 2,947 after the tree (wire, trial)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_groute_03 (options)
     - 1dbb252
     - detailed placement: STRIP_ANCHOR, PLACE_DENSITY=0.58, COUNTER_ANCHOR, PORT_ANCHOR
     - not reported
     - not reported
     - not reported
     - 1,626; 1,508 (2,775 after the tree); 2,463; 1,840 (wire, trial)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_groute_03 (stage)
     - 1dbb252
     - global route stage with repair (scripts 48edb89)
     - -11.0 (global-route parasitics)
     - -53
     - +4.3
     - 2,585 (wire, before repair)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_route_02
     - 5922ca4 (build at 1dbb252)
     - sign-off on the final database, detailed route capped at seven passes
     - -171
     - -15,752
     - -5.9
     - 2,585 (wire, global route)
     - 10,898 router markers, 159 shorts
     - 10,502
     - 54.9% routed, 48.5% at the floorplan
   * - base_route_03 (trials)
     - 5922ca4 (build at 275c80d)
     - detailed placement and after the tree: M2 rails removed; placer given the held-back tracks; shares by layer
     - not reported
     - not reported
     - not reported
     - 1,466 (unchanged); 1,583; 1,756 and 3,870 against 2,947 (wire, trial)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_route_03 (stage)
     - 5922ca4 (build at 275c80d)
     - global route stage with repair, shares by layer (scripts 834d211)
     - -5.4 (global-route parasitics)
     - -23
     - +5.2
     - 1,565 (wire, before repair)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - masq_route_01 (stage)
     - masq patch on 5922ca4 (build at 834d211)
     - global route stage with repair, shares by layer
     - +4.5 (global-route parasitics)
     - 0
     - +5.1
     - 3,747 (wire, before repair; 5,143 at a flat 0.3)
     - not routed
     - not reported
     - 55.1% at the floorplan
   * - base_route_03 (route)
     - 5922ca4 (build at 834d211)
     - detailed route stopped in its twelfth pass for time, no database written
     - not reported
     - not reported
     - not reported
     - 1,565 (wire, global route)
     - 2,417 router markers after eleven passes (4,456 after seven)
     - not reported
     - 48.5% at the floorplan
   * - base_route_03 (MOUTH_DENSITY=0.4)
     - 5922ca4 (build at 834d211)
     - detailed placement with the channel mouths capped at 40% during global placement
     - +1.3
     - 0
     - not reported
     - 924 against 752 (wire, trial, shares by layer)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_route_04 (CAPTURE_SOUTH=3)
     - 5922ca4 (build at 834d211)
     - detailed placement with bank 3's capture slots held in the south band during global placement
     - +1.7
     - 0
     - not reported
     - 985 against 752 (wire, trial, shares by layer)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_route_04 (COUNTER_ANCHOR=1)
     - 5922ca4 (build at 834d211)
     - detailed placement with the event counters held east of bank 5 during global placement, one thread
     - +0.04
     - 0
     - not reported
     - 1,370 against 752 (wire, trial, shares by layer)
     - not routed
     - not reported
     - 48.5% at the floorplan
   * - base_route_04
     - 5922ca4 (global route of the build at 834d211)
     - detailed route of ten passes, ECO stage with 86 Vt swaps, final database, full sign-off run
     - +0.6 (SS, extracted, sign-off)
     - 0
     - -1.6 (FF, 3 endpoints)
     - 1,565 (wire, global route)
     - 3,494 router markers after ten passes; 82 shorts traced
     - 10,505
     - 48.5% at the floorplan
   * - base_route_05
     - 5922ca4 (route of run base_route_04)
     - ECO stage with 91 Vt swaps (5 of them for hold), final database, full sign-off run
     - +0.64 (SS, extracted, sign-off)
     - 0
     - -0.61 (FF, 1 endpoint, from a port)
     - 1,565 (wire, global route)
     - 3,494 router markers; 82 shorts traced
     - 10,505
     - 48.5% at the floorplan
   * - base_regs_01
     - ea1df7e (static row copies)
     - detailed placement on four threads and a CUGR trial route
     - +0.9
     - 0
     - not reported
     - 485 against 752 (wire, trial, shares by layer)
     - not routed
     - not reported
     - not reported
   * - base_sid_01
     - c48ca72 (SID address words and counters outside the register file), against 246295b
     - detailed placement on three threads and a CUGR trial route
     - +0.83 (+0.87 on 246295b)
     - 0
     - not reported
     - 103 against 485 (wire, trial, shares by layer)
     - not routed
     - 9,564 with scan flops
     - 50.0% at the floorplan
   * - masq_route_02
     - 5922ca4 with the masq patch (global route of run masq_route_01)
     - detailed route of ten passes, ECO stage with 116 Vt swaps, final database, full sign-off run, pin comparison
     - -9.5 (SS, extracted, sign-off, 247 endpoints)
     - -900.6
     - -3.9 (FF, 4 endpoints)
     - 3,747 (wire, global route)
     - 11,809 router markers; 153 shorts traced
     - 11,911
     - 55.1% at the floorplan
   * - base_route_06
     - 246295b (static row copies), port buffers
     - detailed route of eight passes, ECO stage with 85 Vt swaps, final database, full sign-off run
     - +2.0 (SS, extracted, sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 964 (wire, global route)
     - 909 router markers; 57 shorts traced
     - 10,669
     - 49.6% at the floorplan
   * - masq_route_03
     - 246295b with the masq patch, port buffers
     - global route stage, four threads
     - -25.9 (global-route parasitics)
     - -81.4
     - +5.2
     - 2,674 (wire, global route)
     - not routed
     - not reported
     - not reported
   * - base_route_07
     - 8806d73 (remote registers), port buffers
     - sign-off (flow of d77aabb; to global route on four threads, route of eight passes and ECO on eight); SIGNOFF
       FAIL, 23 checks passing (runs/base_route_07.rst)
     - -4.55 at sign-off, 14 endpoints (-5.6 at global route)
     - -24
     - +1.1 at FF (sign-off)
     - 213 (wire, global route)
     - 394 router markers (255 Rect Only on the trunk); 6 DRC rules, 11 shorts
     - 10,698
     - not reported
   * - base_route_08
     - 8806d73, trunk at minimum width, tie cells one to a load, ECO margin
     - sign-off (flow of c187046; tree onward on eight threads, route of 21 passes); SIGNOFF FAIL, 23 checks passing
       (runs/base_route_08.rst)
     - -6.05 at sign-off, 45 endpoints (+4.25 at global route)
     - -101
     - +2.1 at FF (sign-off)
     - 221 (wire, global route)
     - 40 router markers in one patch; DRC passes on 80 windows; 7 shorts
     - 10,703
     - 56.0% (routed, ``make check``)
   * - base_route_09
     - 8806d73
     - the route of base_route_08 through the ECO stage of 97e670d (constraints after the extraction, slew swaps),
       final and views on four threads; sign-off: SIGNOFF OPEN, 25 checks passing (runs/base_route_08.rst)
     - +6.6 at sign-off
     - 0
     - +2.1 at FF (sign-off)
     - 221 (the route of base_route_08)
     - 40 router markers (the route of base_route_08); DRC passes on 80 windows; 7 shorts
     - 10,703
     - not reported
   * - masq_route_04
     - 8806d73 with the masq patch
     - detailed route of 15 passes (flow of c187046, six threads; floorplan from the base outline, the same text from
       the final databases of base_route_05 and base_route_07), ECO of 97e670d, views; sign-off stopped before its
       last checks (runs/masq_route_04.rst)
     - passes at sign-off (+5.55 at the ECO stage, +5.05 at global route)
     - 0
     - passes at sign-off
     - 807 (wire, global route)
     - 45 router markers; 6 shorts
     - 12,196
     - 63.8% (routed, ``make check``, over its 62% bound)
   * - base_route_10
     - 8806d73
     - final and views (flow of 8628d3c from the floorplan, eight threads; read chain funnel, link padding, 20% slew
       margin); detailed route of 9 passes, ECO; full sign-off (runs/base_route_10.rst)
     - +5.9 at sign-off (+5.03 at the ECO stage, +3.25 at global route)
     - 0
     - +4.7 at sign-off
     - 207 (wire, global route)
     - 0 router markers; no short; DRC passes on 80 windows
     - 10,741
     - 56.2% (routed, ``make check``)
   * - base_route_10 trial
     - 8806d73
     - global route (``FUNNEL_DENSITY=0.45``, flow of 847fcd7, six threads), stopped there (runs/base_route_10.rst)
     - -36.24 at global route
     - -113.9
     - -1.49
     - 166 (wire, global route)
     - not routed
     - not measured
     - not measured
   * - masq_route_05
     - 8806d73 with the masq patch
     - detailed route stopped in pass 15 (flow of 9e0d4f4, seven threads; the base's funnel, link padding and 20% slew
       margin; base outline from the grid database of base_route_10) (runs/masq_route_05.rst)
     - -3.86 at global route
     - not measured
     - +5.05 at global route
     - 798 (wire, global route)
     - 414 router markers after 14 passes, stopped
     - not measured
     - 56.8% at the floorplan
   * - masq_route_06
     - 8806d73 with the masq patch
     - the routed database of masq_route_04 routed again in place (``make route_resume``, flow of b276e01, seven
       threads, 18 passes) (runs/masq_route_06.rst)
     - not measured
     - not measured
     - not measured
     - 807 (wire, global route of masq_route_04)
     - 29 router markers (45 before), 26 of them under the middle channel's south mouth
     - not measured
     - not measured
   * - base_route_11
     - 8806d73
     - final and views (flow of 72aea28 from the floorplan, eight threads; x2 drivers on the long links, macro clock
       aim window); detailed route of 8 passes, ECO; full sign-off (runs/base_route_11.rst)
     - +1.0 at sign-off (+2.10 at the ECO stage, -85.72 before it, -35.92 at global route)
     - 0
     - +3.8 at sign-off
     - 204 (wire, global route)
     - 0 router markers; no short; DRC passes on 80 windows
     - 10,743
     - 56.2% (routed, ``make check``)
   * - base_route_12
     - 8806d73
     - global route to final from the post-tree database of base_route_11 (flow of cb9ec2e, ten threads; 30% slew
       margin); detailed route of 64 passes with one marker left, cleared by ``make route_resume DRT_RIPUP=1`` (flow of
       8e9eac3, eight threads), ECO; full sign-off (runs/base_route_12.rst)
     - +5.1 at sign-off (+5.10 at the ECO stage, -40.21 before it, +4.94 at global route); SIGNOFF PASS
     - 0
     - +4.2 at sign-off
     - 204 (wire, global route)
     - 0 router markers after the resumed route; no short; DRC passes on 80 windows
     - 10,779
     - 56.4% (routed, ``make check``)
   * - base_route_13
     - 8806d73
     - ``make signoff-revision REVISION=base`` from a clean checkout of 144ba59 on an empty build folder, eight
       threads: synthesis to views, the route's last marker cleared by the stage's own rip-up round, full sign-off
       with ``--record`` and the project's scripts (runs/base_route_13.rst)
     - +5.1 at sign-off; SIGNOFF PASS; final DEF and netlist identical to base_route_12's
     - 0
     - +4.2 at sign-off
     - 204 (wire, global route)
     - 0 router markers after the rip-up round; no short; DRC passes on 80 windows
     - 10,779
     - 56.4% (routed, ``make check``)
   * - masq_route_07a
     - 8806d73 with the masq patch
     - trial: floorplan to global route with a 45% density cap under the middle channel's south mouth (flow of
       8b021fd, four threads), stopped there (runs/masq_route_07.rst)
     - +3.98 at global route (+1.32 placed)
     - not measured
     - +4.12 at global route
     - 693 (wire, global route)
     - not routed
     - not measured
     - not measured
   * - masq_route_07b
     - 8806d73 with the masq patch
     - floorplan to final with the density cap and the FIFO entries held beside the mouth (flow of 8b021fd, three
       threads to global route, seven for the route, eight for the views); full sign-off (runs/masq_route_07.rst)
     - -26.2 at sign-off, 3 endpoints (+0.44 at global route, -80.60 before the ECO stage); SIGNOFF FAIL on slack
     - -56 at sign-off
     - +1.7 at sign-off
     - 621 (wire, global route)
     - 0 router markers after 22 passes; LVS clean; DRC passes
     - 12,326
     - 64.4% (routed, ``make check``)
   * - base_route_14
     - 8806d73
     - the base half of the release build: ``make signoff-revision REVISION=base`` from a clean checkout of 0af961b on
       an empty build folder, eight threads, synthesis to views, full sign-off with ``--record`` and the project's
       scripts (runs/base_route_14.rst)
     - +5.1 at sign-off; SIGNOFF PASS; final DEF and netlist identical to base_route_12's
     - 0
     - +4.2 at sign-off
     - 204 (wire, global route)
     - 0 router markers after the rip-up round; no short; DRC passes on 80 windows
     - 10,779
     - 56.4% (routed, ``make check``)
   * - masq_route_08g
     - 8806d73 with the masq patch
     - trial: global route with the slew rounds of flow/global_route_masq.tcl (commit 5b7ae25) from masq_route_07b's
       repaired tree, four threads, stopped there (runs/masq_route_08.rst)
     - +2.67 at global route (+0.44 before the rounds)
     - not measured
     - +5.21 at global route
     - 621 (wire, global route, before the rounds)
     - not routed
     - not measured
     - not measured
   * - masq_route_08e, masq_route_08r
     - 8806d73 with the masq patch
     - trials on masq_route_07b's ECO database: the macro clock lead step (08e), then the rebuffering step and its
       route (08r), four threads (runs/masq_route_08.rst)
     - -26.23 before the rebuffering (the lead step's swaps cost 0.04 ps); not timed after, since the route did not
       finish
     - not measured
     - +1.69 at the lead step (fast corner)
     - as masq_route_07b
     - route of the split nets: 275 markers after its passes in the third attempt (two DRT-1231 restarts), 138 of
       them shorts; stopped in its first rip-up round
     - not measured
     - not measured
   * - masq_route_08s, masq_route_08t, masq_route_08v
     - 8806d73 with the masq patch
     - trials of the rebuffering step's route on copies of 08r's and 08e's databases, six threads
       (runs/masq_route_08.rst): 08s with the old whole guides and no restart; 08t with each net's guides on its own
       side of the old wires, two passes in one process, and the route as it stood (restarts in one session); 08v
       with the restarts in new processes, as the Makefile now runs it
     - not timed
     - not measured
     - not measured
     - as masq_route_07b
     - 08s: 410 markers after the first pass (stopped); 08t: 386 after the first pass and 8 after the second, and,
       with restarts in one session, 364 from the third attempt's start to its 64th pass; 08v: two new processes after DRT-1231 (``net21521``, ``net9039`` taken off), the third at 386 markers after its first pass, as 08t in one process, stopped in its second
     - not measured
     - not measured
   * - masq_route_09
     - 8806d73 with the masq patch
     - the masq half of the release build: started at 5b7ae25 in the checkout of base_route_14, stopped in its
       detailed route, taken up at 8eb5186 from the global route with ``make signoff-revision REVISION=masq``, eight
       threads; route, ECO, lead step, views and sign-off (runs/masq_route_09.rst)
     - +1.52 after the ECO stage (-55.08 before it); +1.5 at sign-off (func, SS)
     - not measured
     - +2.6 at sign-off (FF)
     - 621 (wire, global route, before the slew rounds)
     - 0 router markers after the second rip-up round (1 after the route's passes, 2 after the first round); LVS and sign-off's routing pass; 1 slew pin over at SS; sign-off stopped part way
     - not measured
     - not measured
   * - base_route_15
     - ebf387c
     - synthesis to views on an empty build folder, eight threads: at ebf387c to the detailed route (stopped), then
       at 8a22c8c from the global route with its setup rounds; sign-off at e0ba440 (runs/base_route_15.rst)
     - -21.3 at sign-off, 7 endpoints (+1.09 at global route, -138.59 before the ECO stage); SIGNOFF FAIL on slack
     - -61 at sign-off
     - +1.65 after the ECO stage
     - 262 (wire, global route)
     - 0 router markers after 5 passes; LVS, DRC and routing pass
     - 10,940
     - 57.2% (routed, ``make check``)
   * - base_route_15t, base_route_15u
     - ebf387c
     - trials from base_route_15's tree (runs/base_route_15.rst): design repair on the placement estimate before the
       global route, four threads (15t); the stage's design repair on the placement estimate in place of the global
       routes, eight threads (15u)
     - 15t stopped on RSZ-0074 in its first setup repair; 15u stopped with a segmentation fault in the detailed
       placement after its design repair (106 slew misses on the placement estimate, 806 on the global routes)
     - not measured
     - not measured
     - 251 (15t), 262 (15u)
     - not routed
     - not measured
     - not measured
   * - masq_route_10
     - ebf387c with the masq patch
     - floorplan to views in the checkout of base_route_15, six threads: at ebf387c (stopped in the global route), at
       8a22c8c from the global route (failed in the ECO stage's lead step), at 904833d from the ECO stage; sign-off
       at 904833d (runs/masq_route_10.rst)
     - -29.2 at sign-off, 8 endpoints (+2.02 at global route, -51.46 before the ECO stage); SIGNOFF FAIL on slack
     - -97 at sign-off
     - +5.2 at sign-off (FF)
     - 521 (wire, global route)
     - 0 router markers after 7 passes; LVS, DRC and routing pass; pins equal to base_route_15's
     - 12,409
     - 64.9% (routed, ``make check``)
   * - base_route_16
     - ebf387c
     - global route to views from a copy of base_route_15's tree, eight threads, with the return of repeaters on
       detours (879415c); ECO stage again with the rebuffering step at d37ed27, four threads; sign-off at e288968
       (runs/base_route_16.rst)
     - +6.7 at sign-off (+1.41 at global route, -44.79 before the ECO stage, +6.82 after its Vt swaps)
     - 0 at sign-off
     - +1.6 at sign-off (FF)
     - 262 (wire, global route)
     - 0 router markers after 17 passes, and after the rebuffering step's route; LVS, DRC and routing pass; pins equal
       to masq_route_11's
     - 10,943
     - 57.2% (routed, ``make check``)
   * - base_route_16u, base_route_16r
     - ebf387c
     - trials on copies of base_route_16's databases, four threads: ``ECO_UPSIZE=1`` on the routed database (16u);
       the rebuffering step on the lead step's database (16r)
     - 16u: no driver upsized, 4 slew pins left; 16r: +7.05 (extracted, SS), no slew pin over the limit
     - not measured
     - 16r: +1.08 after its route
     - as base_route_16
     - 16r: 0 router markers after four passes of its second attempt (one DRT-1231 restart)
     - not measured
     - not measured
   * - masq_route_11
     - ebf387c with the masq patch
     - global route to views from a copy of masq_route_10's tree, six threads, with the return of repeaters on
       detours (879415c), beside base_route_16; sign-off at 3bc29fe (runs/masq_route_11.rst)
     - -31.7 at sign-off, 3 endpoints (+1.50 at global route, -45.68 before the ECO stage); SIGNOFF OPEN on slack
     - -73 at sign-off
     - +2.4 at sign-off (FF)
     - 539 (wire, global route)
     - 0 router markers after 15 passes; LVS, DRC and routing pass
     - 12,418
     - 64.9% (routed, ``make check``)
   * - base_route_17
     - ebf387c
     - synthesis to views from an empty build folder at 65308db, eight threads; ECO stage again with the hold buffers
       of e290047 and at 847eac5 (same final database); sign-off at e290047 (runs/base_route_17.rst)
     - +6.7 at sign-off (+1.41 at global route, -44.79 before the ECO stage, +6.81 after it)
     - 0 at sign-off
     - +5.8 at sign-off (FF); +1.6 before the ECO stage's hold buffers
     - 262 (wire, global route)
     - 0 router markers after 17 passes, and after the rebuffering step's route of 9 nets; LVS, DRC and routing pass;
       pins equal to masq_route_12's
     - 10,944
     - 57.2% (routed, ``make check``)
   * - masq_route_12
     - ebf387c with the masq patch
     - synthesis to views from an empty build folder at 65308db, six threads from global placement on, beside
       base_route_17; ECO stage at 847eac5; sign-off at 847eac5 (runs/masq_route_12.rst)
     - -30.6 at sign-off, 3 endpoints (+1.50 at global route, -45.68 before the ECO stage, -31.61 after its Vt swaps);
       SIGNOFF OPEN on slack
     - -70 at sign-off
     - +5.2 at sign-off (FF)
     - 539 (wire, global route)
     - 0 router markers after 15 passes, and after the rebuffering step's route of 10 nets; LVS, DRC and routing pass
     - 12,418
     - 64.9% (routed, ``make check``)
