Recanati-SFP integration notes
==============================

Recanati-SFP is a flat hard block in ASAP7 that proxies SRv6 service traffic for one 200G network port. Its west edge
faces the network pipeline, its east edge faces the host queue manager across a channel, and its north edge carries
the register ring, the clocks, the resets and scan. The DPU carries two instances, one per network port, built from
the same GDS. The behaviour at the ports and in the registers is specified in the Recanati-SFP interface note, and the
floorplan and clocking in the Recanati-SFP plan.

Two revisions are delivered in one outline with identical pin locations. The base revision strips the SRH, and the
masq revision keeps it on the packet (masquerading proxy). ``INFO[15:8]`` reads 0 in base and 1 in masq, so software
can tell them apart.

Ports
-----

Every port is registered beside its pin, except the two ``tready`` inputs, which drive the hold enable of their own
output register directly. The external delays are the share of the clock period taken outside the block. They are
counted from the mean clock arrival at the block's registers, not from the clock pin, so the top must balance its own
registers on these paths to that arrival. On the base's final database of run base_route_17 (``make clock_report`` on
the extracted wires) the ``core_clk`` insertion delay is 331.7 to 375.8 ps at the slow corner, mean 345.3 ps, with the
port registers within 12.1 ps of that mean, and its mean is 232.8 ps at the fast corner; the ``ring_clk`` mean is
114.2 ps at the slow corner. On the masq revision's (run masq_route_12) the ``core_clk`` mean is 345.0 ps at the slow
corner and 233.2 ps at the fast one, with the port registers within 13.8 ps of it, and the ``ring_clk`` mean is 111.6
ps. The base database is signed off and the masq database is not.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 14 16 20

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``net_rx_*``, ``net_tx_*``
     - west
     - ``core_clk``
     - 400 ps
     - 400 ps
     - BUFx2_ASAP7_75t_L
     - 5 fF
   * - ``svc_rx_*``, ``svc_tx_*``
     - east
     - ``core_clk``
     - 500 ps
     - 500 ps
     - BUFx2_ASAP7_75t_L
     - 10 fF
   * - ``ring_*``
     - north
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - BUFx2_ASAP7_75t_L
     - 5 fF
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - chain clock
     - 40% of period
     - 40% of period
     - BUFx2_ASAP7_75t_L
     - 5 fF
   * - ``core_clk``, ``ring_clk``
     - north
     - 
     - 
     - 
     - BUFx2_ASAP7_75t_L
     - 
   * - ``core_rst_n``, ``ring_rst_n``
     - north
     - asynchronous
     - 
     - 
     - BUFx2_ASAP7_75t_L
     - 

Scan chain 15 runs on ``ring_clk`` and chains 0 to 14 on ``core_clk``, so ``scan_in[15]`` and ``scan_out[15]`` are
timed on ``ring_clk``, and ``scan_en`` with chains 0 to 14 on ``core_clk``. Both clocks run at 100 MHz in scan shift,
which makes 40% of the period 4 ns. ``scan_en`` is 0 in functional mode and 1 in scan shift. ``ring_node_id`` is a
strap and is timed with the ring inputs.

Pin locations
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Edge
     - Range
     - Ports
   * - west
     - north band
     - ``net_rx_*`` (strip input)
   * - west
     - south band
     - ``net_tx_*`` (restore output)
   * - east
     - north band
     - ``svc_tx_*`` (strip output)
   * - east
     - south band
     - ``svc_rx_*`` (restore input)
   * - north
     - whole edge
     - ``ring_*``, ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_*``

The stream pins are on M4 and M6, and the block's supply pins are on M9. The exact pin order and coordinates are part
of the hand-off views and are the same in both revisions. The final database of run base_route_01 has a die of
245.376 x 155.52 um (38,162 um2), which the masq revision keeps, and the hand-off LEF gives the size of each
delivered revision.

Two instances
-------------

Both instances use one GDS, LEF and timing model. They are told apart only by the ``ring_node_id[3:0]`` strap, which
the top ties to a different constant for each instance and to no other node on the same ring. The strap must be stable
whenever ``ring_rst_n`` is deasserted. Each instance then answers only the ring requests whose node field equals its
strap and forwards every other frame two ``ring_clk`` cycles after it arrives, or later when it waits behind a
response that the instance inserts.

The ring master keeps at most one request outstanding on the ring. A request sent to an instance before its previous
request has been answered is discarded without a response, so the master must wait for each response or time out.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, with no phase relation between them. Both clocks must run
while either reset is asserted, because each reset is synchronized in its own clock for assertion and release alike.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - Outcome seen at the ports
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Both ``tready`` outputs go to 0 within three ``core_clk`` cycles of the pin falling, because the reset passes a
       two-flop synchronizer, one cycle before the logic behind them enters reset, and both outputs go idle. A beat
       accepted before that counts in the input's packet state as usual. Counters, registers and the header cache are
       cleared. The ring answers every access with status 1 until the cache has been cleared, 128 cycles after the
       release.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ``ring_out_valid`` is 0. Traffic and registers are not affected. A frame whose first word is on the pins
       while ``ring_rst_n`` is low, or at the first ``ring_clk`` edge after it rises, is lost. One at the second
       edge is taken, or lost when the rise falls inside the synchronizer's setup window at the first edge, so the
       master waits for its answer or a time-out before the next request. One at the third edge or later is taken.
   * - both
     - both of the above, low together for at least 8 ``core_clk`` cycles
     - As both alone, and each input forgets whether a packet was open.

At power-up both resets must be low together for at least 8 ``core_clk`` cycles, and each for at least its own
minimum, because only a reset of both domains clears the packet state of the inputs. After every core reset, software
must configure the block again before traffic resumes:

#. Wait until an access to ``INFO`` is answered with status 0, which shows that the cache has been cleared.
#. Write ``AGE_INTERVAL``, the SID table and ``STATIC_IFACE``.
#. Write every static header again, since a core reset clears static entries too.
#. Open the inputs in ``CONTROL``.

Core reset in traffic
^^^^^^^^^^^^^^^^^^^^^

A core reset asserted in mid-traffic ends every open output packet without ``tlast``. The receivers on ``svc_tx`` and
``net_tx`` see ``tvalid`` fall in the middle of a packet, and the next beat after the reset is the first beat of a new
packet. Those receivers must therefore be reset together with the block, or drop a packet that is cut off when the
block is reset. The senders on ``net_rx`` and ``svc_rx`` need no action. An input whose packet was open when the reset
came raises ``tready`` as soon as the cache has been cleared, even while it is closed in ``CONTROL``, discards the
rest of that packet up to its ``tlast``, and counts it in ``INPUT_DISCARDS``. A sender that gives up a packet during a
core reset must still end it with ``tlast``, or the input discards its next packet as the tail.

Planned reset
^^^^^^^^^^^^^

A planned core reset loses no packet when it follows the sequence in the interface note (Resets). Software closes the
strip input first and waits for ``STATUS`` bit 0. It then leaves the restore input open until the service has returned
every packet it holds, because those packets need the headers that the reset clears. Only then does it close the
restore input, wait for ``STATUS`` bit 1 and assert ``core_rst_n``. How long the service holds packets is a property
of the service and not of this block.

Scan
----

The block has 16 scan chains with every flop on a chain except the synchronizer stages. Chains 0 to 14 shift on
``core_clk`` and chain 15 on ``ring_clk``, both at 100 MHz with ``scan_en`` at 1, and the test equipment must run both
clocks. The kit's scan flop has only an inverted output, so each flop inverts the bit it passes on, and the pattern
files must follow each chain's inversions. In the first placement (run base_place_01) chains 0 to 14 held 1,002 to
1,005 flops each and chain 15 held 247. The final lengths come with the netlist.

Power
-----

The block has one supply, VDD and VSS, with its pins on M9. The block's static drop is held within the whole 3% per
rail, measured from its M9 pins, so the drop of the chip grid up to those pins comes on top and must be budgeted at
the chip level. The data banks are counted at 5 mW each and the tag RAMs at 1.5 mW each, 33 mW for the eight macros,
by the specification's figures. The block's total power and its drop are measured on the workload run at sign-off.
The first full pass (run base_route_01) gave 80.9 mW and a VSS drop of 23.8%; the cause (the macro halo's edge on a
rail, which lost its vias) was fixed (runs/base_pdn_01.rst), and the second pass (run base_route_02) gave 79.1 mW, a
VDD drop of 0.92% and a VSS drop of 0.74%. Both figures stay estimates until a signed-off database of each revision.

Hand-off views
--------------

The hand-off is built by make from the repository for each revision (``make views REVISION=base`` and
``REVISION=masq``). The newest views were built from the final databases of runs base_route_17 and masq_route_12
(the base signed off, the masq not).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the block, with the eight macros as empty cells (the kit has no macro layout)
   * - LEF
     - abstract with pins, obstructions and the supply pins on M9
   * - Liberty
     - timing model of the block at the slow and fast corners, each written in a session of its own
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of the modes func and shift
   * - pin order
     - every pin with its layer and location, identical for base and masq

Estimates
^^^^^^^^^

The SRAM macros of the kit are abstracts with one typical Liberty view (clock to output 218 ps, setup and hold 50 ps)
and no layout. Sign-off derates them by 10% at every corner. Every timing figure through a macro, and so the block's
timing model on those arcs, is an estimate until real memories replace them. The macro powers are the
specification's figures and not a model. The block's own SRAM simulation models are behavioural, written for this
project.

Final stage and hand-off views
------------------------------

The final stage starts from the detail-routed database. It fills every empty site with the kit's FILLER and DECAP
cells in the L, R and SL flavors, connects all supply pins to VDD and VSS, checks the placement and writes
``final.odb``, ``final.def``, ``final.v`` and ``final.sdc`` (the functional constraints as the timer writes them on the
final layout) in ``build/REVISION/``. Sign-off reads ``final.odb`` and ``final.gds`` from there. We build them with
``make final`` and ``make gds``, and ``make views`` writes the hand-off views to ``build/REVISION/views/``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File
     - How it is made
   * - GDS
     - ``recanati_sfp.gds``
     - copy of ``final.gds``, which KLayout streams from ``final.def`` with the kit's cell layouts merged in
       (``flow/stream_gds.py``)
   * - LEF
     - ``recanati_sfp.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database (``flow/abstract.tcl``)
   * - pin order
     - ``recanati_sfp_pins.csv``
     - every signal pin with its direction, edge, layer and centre, in order along each edge (``flow/abstract.tcl``)
   * - Liberty
     - ``recanati_sfp_slow.lib``, ``recanati_sfp_fast.lib``
     - ``write_timing_model`` with propagated clocks and extracted parasitics, one session for each corner with the
       SS or the FF libraries loaded (``flow/timing_model.tcl``)
   * - SPEF
     - ``recanati_sfp_slow.spef``, ``recanati_sfp_fast.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules, in the session of the same corner's model
   * - netlist
     - ``recanati_sfp.v``
     - copy of ``final.v``, without taps, fill and decaps
   * - SDC
     - ``recanati_sfp_func.sdc``, ``recanati_sfp_shift.sdc``
     - copies of the two mode constraints

The kit has no layout of ``fakeram7_256x256`` and ``fakeregfile_128x64``. We handle them as the stock flow does with
``GDS_ALLOW_EMPTY = fake.*``. The stream clears the LEF view of every cell, reads the kit's cell GDS into the cells of
the same name, and leaves the two macros as empty cells at their eight instances. Any other cell without a layout
stops the stream, and sign-off takes the two macros as black boxes.

KLayout resolves the relative LEF paths of a technology file from the DEF's folder, and when it finds no LEF it only
warns, after which the routing loses its vias. The stream therefore names every LEF by its absolute path, reads no
other LEF from the DEF's folder, and stops when a via that the routing names has no layout.

``write_timing_model`` adds an input's driving cell to every arc from that input, while the top drives the block from
its own cells. The models are therefore made from a copy of the functional SDC without ``set_driving_cell``, which
make writes to ``build/REVISION/recanati_sfp_func_model.sdc``. They are functional-mode models, with ``scan_en`` held
at 0. Each corner is written in a session of its own, because with both corners loaded the fast model takes the slow
clock-to-output.

ASAP7 has one set of extraction rules, so both SPEF files hold the same values. They carry the corner in the name so
that the top can read each with ``read_spef -corner``. The model step stops when extraction finds no wires, so an
unrouted database gives no SPEF. The two mode SDCs take the port delays from the mean clock arrival through
``/opt/signoff/sdc.tcl``, and ``final.sdc`` holds the functional constraints with each port's reference register
written out.

The final stage, the stream and the views ran on the routed base databases of runs base_route_01, base_route_06,
base_route_07, base_route_08, base_route_09 and base_route_10 (``make final gds views``, from base_route_08 on with
each timing model in a session of its own), and on the masq databases of runs masq_route_02 and masq_route_04. The
newest ran on those of runs base_route_17 and masq_route_12, and ``runs/runs.rst`` gives the stage that each run
reached.

Revisions
---------

The base and masq revisions share the outline, the pins, the clocks, the resets, the constraint files and the locked
targets, and differ inside the core. Each is built by make into ``build/REVISION/`` and signed off by
``signoff/recanati_sfp.toml`` with ``-D revision=REVISION``. ``make signoff`` builds and checks base first, then masq
from the base's final database, and then compares their pins.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - base
     - masq
   * - RTL
     - ``rtl/`` as frozen
     - ``rtl/``, ``tb/`` and ``model/`` copied to ``build/masq/src/``, with every ``eco/masquerade/*.patch`` applied
       in name order
   * - Floorplan
     - ``flow/floorplan.tcl``, designed from the data flow
     - ``flow/floorplan_masq.tcl``, which takes the die, core, rows, tracks, pins, macro placement and channel
       blockages from ``build/base/final.odb``
   * - Design file
     - ``designs/recanati_sfp_base.json``
     - ``designs/recanati_sfp_masq.json``, naming the patched copies
   * - Sign-off file
     - ``signoff/recanati_sfp-base.toml``
     - ``signoff/recanati_sfp-masq.toml``, whose ``[frozen]`` table keeps pins, pin order and outline as in the
       base's final database
   * - ``INFO[15:8]``
     - 0
     - 1

Pin order
^^^^^^^^^

The pin order file of each revision is ``recanati_sfp_pins.csv`` in its views, written from its own final database
by ``flow/abstract.tcl``. The masq floorplan copies every signal pin of the base's final database with its layer,
shape and placement status, and the grid stage makes the same M9 supply pins in both. ``make compare_pins`` reads
both final databases and fails on any pin whose direction, signal type, layer, shapes or placement status differ, and
on a pin that only one of them has. When it passes, the two pin order files are equal line for line. The views of
both revisions carry the same file, library and cell names (``recanati_sfp``), so a top reads the set of one
revision.

The masq floorplan reads whatever base database is in ``build/base/``. ``flow/base_outline.tcl`` writes what it takes
from it (die, core, rows, tracks, macros, channel blockages and signal pins) as text into the masq build folder, and
the floorplan runs again when that text changes, so a base routed again in the same outline does not place masq
again. Both revisions of one delivery must still come from one base outline. A base rebuilt with new pin positions needs
the masq revision rebuilt after it, and ``make signoff`` builds them in that order.

Corners and views
^^^^^^^^^^^^^^^^^

Both revisions are delivered at the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C). Sign-off
also uses the typical corner for clock slew and power.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - View
     - Rests on
     - Built
   * - Liberty
     - the final layout with its extracted parasitics and built clock tree, the kit cells at SS or FF, and the SRAM
       macros' typical-only Liberty, derated by 10% in the constraints, so every arc through a macro is an
       estimate
     - base from run base_route_17, masq from run masq_route_12
   * - SPEF
     - OpenRCX with the kit's one set of rules, so both files hold the same values
     - base from run base_route_17, masq from run masq_route_12
   * - LEF
     - the final database, with the kit's abstracts of the two SRAM macros
     - base from run base_route_17, masq from run masq_route_12
   * - GDS
     - the kit's cell layouts, with the eight SRAM macros as empty cells
     - base from run base_route_17, masq from run masq_route_12
   * - netlist, SDC
     - the final database, and the two mode constraints, which are the same files in both revisions
     - base from run base_route_17, masq from run masq_route_12
   * - pin order
     - the final database, with the masq pins copied from the base
     - base from run base_route_17, masq from run masq_route_12

Power figures take the SRAM macros at the specification's figures (5 mW a data bank, 1.5 mW a tag RAM), not from a
model, so they are estimates in both revisions.

Clocks and resets
^^^^^^^^^^^^^^^^^

The boundary is the same in both revisions. The masq revision has the same clocks and external delays, the same
resets with the minimum lengths and outcomes given under Clocks and resets, and the same 16 scan chains on the same
clocks, whose lengths follow from its own netlist. Both clocks must run while either reset is asserted. After a core
reset software configures the block as listed there, and in masq the SID table write also sets each SID's
masquerading bit (``SID_CTRL`` bit 2) again. A masquerading packet is held inside the block until every rule of its
path has been decided (interface note, Masquerading revision), so only a core reset can end it short or without
``tlast``, as it ends any open packet. The latency bounds of 11 cycles hold in both revisions for packets whose
beats arrive back to back, and idle input cycles ahead of a masquerading packet's last deciding beat delay it by as
many cycles.

Open items
^^^^^^^^^^

* The masq revision is not signed off on the current RTL (``ebf387c``). Run masq_route_12 ends with every sign-off
  check passing but setup at SS, -30.6 ps from ``net_rx_tvalid`` to the input skid's data flops. The base revision
  is signed off (run base_route_17), and both revisions' hand-off views were built from these final databases. The
  base's tag RAM 0 clock leads are 19.0 and 22.4 ps at FF, under design review R10's 30 ps.
* The current RTL keeps the SID address words and event counters outside the register file. A ring read of a SID
  address word or a counter then takes four ``core_clk`` cycles more inside the block, and the response may come one
  ``ring_clk`` cycle later by phase. No port, register or other timing at the boundary changes.
* The patch machinery and the masq floorplan were tried with a stand-in patch set that only sets ``INFO[15:8]`` to 1
  and lets the testbench accept it, through synthesis, floorplan, scan, taps, grid and global placement, in a build
  folder of its own. Its pins compared equal to those of the base's final database at the grid and global placement
  stages, and a pin order file written from its placed database equalled the base's. Those databases are not kept
  and give no masq figure.
* A drop that adds or renames RTL files must list them in ``designs/recanati_sfp_masq.json``. make stops when that
  file names a source outside ``build/masq/src/``.
