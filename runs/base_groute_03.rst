CUGR and the lowest routing layer
=================================

Every global-route trial since the first full pass (runs base_route_01, base_groute_02, base_lever2_01) reported
the cell bands at 1.1 to 1.3 times their horizontal capacity on M4 and M6. This run found that most of that figure
came from the router, not from the design: OpenROAD's CUGR engine lays no wire on the lowest layer of
``set_routing_layers``, and the flow gave it ``-signal M2-M7``, so M2, the densest horizontal layer, was left to pin
access.

What the router did
-------------------

The database is the post-tree stage of the ``5922ca4`` trial of runs/base_groute_02.rst (``10_cts_repair``, 51,398
cells after synthesis, the derived core of 239.54 x 149.71 um). Each route below read the same database, at the
flow's 0.3 adjustment on M2 to M7, on three or four threads. The band figures are the medians of the global-route
cells wholly inside each band, from the congestion tables that ``gui::dump_heatmap`` writes.

CUGR with ``-signal M2-M7`` (the flow until this run):

.. code-block:: text

   [INFO GRT-0020] Min routing layer: M2
   Total wire overflow:   105390
   Min resource:          -19.221052893839385
   Bottleneck:            (3, 161, 271)

.. list-table:: Band medians, CUGR, -signal M2-M7
   :header-rows: 1

   * - Layer
     - North band
     - Macro row
     - South band
   * - M2
     - 7%
     - 0%
     - 6%
   * - M3
     - 61%
     - 72%
     - 53%
   * - M4
     - 121%
     - 43%
     - 113%
   * - M5
     - 54%
     - 52%
     - 50%
   * - M6
     - 107%
     - 32%
     - 98%
   * - M7
     - 32%
     - 32%
     - 32%

M2 carried only the pin-access patches, and the bottleneck was on layer index 3 (M4). FastRoute, the stock router,
on the same database and layers with 5 congestion iterations (13 minutes) used M2 like the other layers:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              446181        270704           60.67%             4 /  0 / 675
   M3              649784        361718           55.67%             1 /  2 / 37
   M4              490538        333335           67.95%             5 /  0 / 837
   M5              648683        260712           40.19%             1 /  2 / 100
   M6              625878        297735           47.57%             3 /  1 / 1454
   M7              612707        148118           24.17%             1 /  2 / 57
   Total          3473771       1672322           48.14%            15 /  7 / 3160

Cause
-----

Two checks separated the cause. Removing the 561 M2 follow-pin rails from a copy of the database before the route
left the CUGR figure unchanged to the unit (105,390), so the rails do not block M2. Starting the layer range at M1
changed it at once:

.. list-table:: CUGR on the same database
   :header-rows: 1

   * - Layers and adjustment
     - Wire overflow
     - M2 north / south
     - M4 north / south
     - M6 north / south
   * - ``-signal M2-M7``, 0.3 on M2 to M7
     - 105,390
     - 7% / 6%
     - 121% / 113%
     - 107% / 98%
   * - ``-signal M1-M7``, 0.3 on M1 to M7
     - 3,696
     - 81% / 75%
     - 79% / 74%
     - 65% / 63%
   * - ``-signal M1-M7``, M1 held back in full, 0.3 on M2 to M7
     - 3,844
     - 81% / 75%
     - 79% / 74%
     - 65% / 63%

With M1 in the range, M1 carried 2% in the bands at 0.3 and nothing when held back in full, and the bottleneck
moved to layer index 1 (M2). CUGR takes the lowest layer of its range as the pin-access layer, as in its original
form, where metal 1 holds the pins; with the range starting at M2, the real routing layer M2 was taken for that role.
The detailed router and FastRoute lay wires on M2, so the CUGR guides of the first pass sent the bands' horizontal
wires to M4 and M6 only, which matches the first pass's 17,571 router markers, most of them on M4
(runs/base_route_01.rst).

Fix
---

``flow/route_layers.tcl`` sets the global route's layers for the global route stage, the trial route and the clock
report: ``-signal M1-M7`` with all of M1's capacity held back (adjustment 1.0) and 0.3 on M2 to M7, so that CUGR lays
wires on M2 to M7 and M1 keeps only the cells' pins and rails. The detailed router keeps ``-signal M2-M7``. Signals on
M1 to M7 are within the specification's routing layers. The congestion pictures and band figures now include M2.

Trials at HEAD with the fix
---------------------------

Each trial below is a build of commit ``1dbb252`` (the frozen outline: core 241.056 x 151.2 um, pins in byte order,
the RTL of ``5922ca4``), placed on eight threads (five or six for the option trials) and routed by CUGR at 0.3 with
the layer range above, at detailed placement and after the post-tree repair (``make congestion
TRIAL_ROUTER=cugr``). The option trials changed only global placement, and each started from the same power grid
database.

.. list-table:: CUGR wire overflow at 0.3, layers from M1 with M1 held back
   :header-rows: 1

   * - Build
     - Detailed placement
     - After the tree
     - Setup at the stage
   * - ``1dbb252`` as committed (build combo3)
     - 1,466 (83,725 with ``-signal M2-M7``)
     - 2,947
     - +1.9 ps placed; +4.0 ps after the tree, hold +10.0 ps, 1,589 hold buffers
   * - with ``STRIP_ANCHOR=1`` (strip stages east of the tag RAMs)
     - 1,626
     - not run
     - 
   * - with ``PLACE_DENSITY=0.58``
     - 1,508
     - 2,775
     - 
   * - with ``COUNTER_ANCHOR=1`` (event counters east of bank 5)
     - 2,463
     - not run
     - 
   * - with ``PORT_ANCHOR=1`` (skid registers beside their pins)
     - 1,840
     - stopped in the tree stage
     - +0.3 ps placed

None of the options lowered the overflow, so the flow keeps all of them off, and the build as committed went on to
the route. Anchoring the strip stages in the east strip no longer pays: with M2 in use the bands' M6 stays at 63%,
and the macro row's M6 stayed at 16%. The density target moved the figure by 6%, within the spread of a placement.

Where the overflow is
---------------------

After the tree, the global-route cells over capacity lie in the middle of both bands, x 60 to 180 um, on M2 (up to
half the cells of a 20 um column) and M4 (up to 28%), with M6 under 6% and M5 and M7 free. The cell density there is
63% to 68% in the north band against 42% to 55% at its ends. At x = 110 um, 1,206 nets cross the north band and 1,118
the south band (1,754 and 1,658 guide segments on M2, M4 and M6), against about 1,400 horizontal tracks a band at 0.3.
Traced back through buffers to their driving registers, the north band's crossing nets come from the ``net_rx`` skid
(222), the register ring's static rows (173), SID entries (121), event counters (39) and other ring registers (about
80), the header cache's capture slots (87) and bank stages (27); the south band's from the bank stages (229), the
``net_rx`` skid (95), the ``svc_rx`` skid (77) and the restore FIFO and its pointers (84). The register ring's 1,312
flops sit in the north band's middle, x 44 to 156 um.

CUGR clears most of this overflow by detours. On the post-tree database 263 nets have guides longer than 300 um,
and some run round the die's edge: the net from ``place4560`` (x 24 um) to its one load (x 144 um) in the north band
goes west, down the core's west margin to y = 1.7 um, east along the south edge and back up over the row. With
placement parasitics the build met setup; with those of the global route its worst setup slack was -1,050 ps (TNS
-522 ns), on the ``net_rx_tvalid`` enables of the skid registers that the placer had spread over the north band's
west 160 um. Routing the worst 30% of nets by slack first (``-critical_nets_percentage 30``) gave 2,670 of overflow,
-822 ps and a TNS of -118 ns on the same database, and the global route stage now does so.

FastRoute with the flow's 30 congestion iterations on the same database had run 14 of them after 40 minutes, when its
time limit stopped it; it is not used.

Global route stage
------------------

``make global_route`` on the build as committed, with the scripts of ``48edb89``, six threads:

.. code-block:: text

   Total wire overflow:   2585
   worst slack max -541.48
   tns max -133021.98
   worst slack min 1.20
   [INFO RSZ-0038] Inserted 1500 buffers in 819 nets.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   worst slack max -10.98
   tns max -52.92
   worst slack min 4.26

The repairs took the estimated setup slack from -541 ps to -11 ps. The CUGR bar of zero overflow before a detailed
route is not met: 2,585 wire overflow remain, against 145,925 in the first pass. The detailed route was started on
this database all the same, because the overflow is under 2% of the first pass's and setup is within 11 ps, so that
the router's markers, not the estimate, decide the next step.
