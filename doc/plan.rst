Recanati-SFP plan
=================

Recanati-SFP is the SRv6 service-function proxy engine of one 200G network port. Packets from the network enter on the
west edge, lose their outer IPv6 header and Segment Routing Header in the strip path, and leave on the east edge
toward a service. Packets that come back from the service enter on the east edge, get their cached outer header again
in the restore path, and leave on the west edge. A header cache of eight SRAM macros lies in a row between the two
paths, and a 32-bit register ring in its own clock reaches the configuration, the SID table, the static headers and
the counters. What is seen at the ports and in the registers is specified in the Recanati-SFP interface note, and this
plan does not repeat it.

We build one flat level, ``recanati_sfp``, in ASAP7 at 1.0 GHz. Any partition boundary would cut the 256-bit buses
that cross the whole block. With no hierarchy, every timing path and the whole IR-drop budget belong to this level.

Units
-----

Every unit is a module of its own with the prefix ``rsfp_``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - Placed in
   * - ``rsfp_strip_parser``
     - Outer IPv6 and SRH fields, SID match over ``NUM_SIDS`` entries, header rules, header length, Segments Left
       decrement and next segment for the learned header
     - north band, west end
   * - ``rsfp_strip_aligner``
     - ``net_rx`` input, whose register drives the 256-bit header bus past the banks, slot allocation, byte rotator
       that removes the outer header, transit register, ``svc_tx`` output, learn request
     - north band, west to east
   * - ``rsfp_hcache_post``
     - Three header capture slots and the learn write select, beat b of each above bank b, with the two header edits
       at banks 0 and 1
     - north band over the macro row
   * - ``rsfp_hcache_tag``
     - Tag pipeline for restore lookups, learns, aging, clear walk and static commands, set scoreboard, LRU bits
     - east end, beside the tag RAMs
   * - ``rsfp_hcache_data``
     - Six bank wrappers, bank address and enable arbitration, read chain from bank 5 to the west splice, one copy
       of the static row register at each pin channel
     - macro row, copies at the channel mouths
   * - ``rsfp_flow_hash``
     - Inner-flow hash of the first two inner beats, one copy in each path
     - north band and south band
   * - ``rsfp_restore_lookup``
     - Restore key, static key selection, miss and malformed drop
     - south band, east end
   * - ``rsfp_restore_inserter``
     - Packet FIFO that is also the east-to-west transit, header read sequence, payload length rewrite, splice
       rotator, ``net_tx`` output
     - south band, east to west
   * - ``rsfp_regs``
     - Registers, SID bindings, word writes and reads of the static row, decode and byte-wide reads of the SID
       address words and counters, core side of the ring handshake
     - north band
   * - ``rsfp_sid_table``
     - SID address words, written a word at a time and read back a byte a cycle
     - north band, west of the middle
   * - ``rsfp_event_counters``
     - Event counters, four groups by the units whose events they count, read back a byte a cycle
     - north band, upper half, where the placer puts them
   * - ``rsfp_ring_node``
     - Ring frames in ``ring_clk``, node address from ``ring_node_id``, ring side of the handshake
     - north edge
   * - wrappers
     - ``rsfp_data_bank`` (fakeram7_256x256), ``rsfp_tag_ram`` (fakeregfile_128x64), ``rsfp_clock_gate`` (ICG with
       its test enable on ``scan_en``), ``rsfp_sync``, ``rsfp_reset_sync``, ``rsfp_axis_skid``
     - where used

``NUM_SIDS`` sets the size of the SID table and is the one sizing parameter, at about 390 cells a SID. The plan took
8, to be set within 4 to 12 after the first synthesis so as to come nearest the specification's estimate of about
47,000 cells as placed. The first synthesis at 8 came out about a quarter over that count, so the block is built with
4, the smallest accepted size. ``INFO`` reports the value built.

The planned size is therefore what synthesis gives at ``NUM_SIDS`` 4: about 57,700 synthesized cells for base (57,391
at the first synthesis, run base_place_01, and 57,710 for the frozen RTL, run base_route_01) and about 62,300 for masq,
whose final drop adds about 8% of logic. The clock tree and the repair and hold buffers come on top as placed. With a
balanced tree and hold repair under 3,000 buffers that is a few thousand cells; the first pass placed 74,292 cells, with
10,867 hold buffers. Nothing was cut or padded to meet the estimate, so the block stays about a fifth over it. The gap
is given in the README's size row and kept as a project row (``limits_cells``) in ``signoff/pending``.

The locked ``cells`` figure of 94,000 is not the planned size. The size check multiplies it by 1.5, and it was set at
twice the estimate because synthesis settings alone move the count by half, so it is a ceiling against runaway
synthesis.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Value
     - Checked by
   * - ``core_clk``
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 30 ps, hold also at FF with 8 ps
     - sign-off timing, both modes
   * - ``ring_clk``, scan shift
     - 100 MHz, asynchronous to ``core_clk``
     - sign-off timing, mode shift
   * - strip and restore latency
     - at most 11 cycles each, both revisions
     - testbench figures
   * - strip and restore rate
     - 256 Gb/s each, one beat per cycle
     - testbench workload run
   * - outline
     - about 1.6 times as wide as tall, 50% starting utilization (54% in masq)
     - floorplan check script
   * - routing layers
     - signals on M1 to M7, power only on M8 and M9
     - sign-off routing, floorplan check script
   * - static IR drop
     - at most 3% per rail
     - sign-off IR analysis
   * - threshold voltage mix
     - SLVT on at most 35% of cells, LVT unrestricted
     - ``scripts/cell_mix.tcl`` (``make cell_mix``): 6.9% SLVT on the final database of run base_route_01
   * - size
     - about 47,000 cells as placed (51,000 in masq) and eight SRAM macros; planned at about 57,700 synthesized
       cells for base and 62,300 for masq, with the tree and buffers on top
     - sign-off size check; 57,710 synthesized and 74,292 placed cells in run base_route_01

Revisions
---------

Both revisions are built from one repository and signed off by one configuration whose variable ``revision`` is
``base`` or ``masq``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Revision
     - RTL
     - Floorplan
   * - base
     - ``rtl/`` as frozen
     - designed here
   * - masq
     - ``rtl/`` with the final drop applied by make as a patch from ``eco/masquerade/`` to a copy under ``build/``
     - die, core outline and every pin read from the base database, placement inside free to change

The final drop adds the masquerading proxy. The SRH stays on the packet, the strip path writes the last segment into
the destination, and the restore path writes back the segment that Segments Left points to, which can lie in any of
header beats 0 to 5. It adds about 8% more logic, which raises the starting utilization from 50% to 54% in the same
outline. The latency bounds are unchanged, so the masq restore path spends most of its spare cycles waiting for the
beat that holds the segment.

Pipelines
---------

Latency is counted from the cycle in which the first beat of a packet is accepted at the input (cycle 0) to the first
cycle in which its first output beat is valid, without contention. The bound is 11 cycles on each path in both
revisions. Each 256-bit path is registered at its input pins, after its rotator or read chain, in the middle of the
block or along its FIFO, and at its output pins. Every stream port uses ``rsfp_axis_skid``, a two-entry register slice
whose raw ``tready`` input drives only its own hold enables.

Strip path
^^^^^^^^^^

The strip path has one stall, ``advance``, which is the registered ready of the ``svc_tx`` output slice. Every
positional register loads only when it is 1, so backpressure on ``svc_tx`` freezes the whole path and then stops
``net_rx`` through the input slice. The parser acts on each beat consumed from the input register together with the
beat's index in its packet, so gaps in the input move nothing out of step.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Stage
     - Register
     - Content
   * - I
     - ``net_rx`` input slice, at the west pins
     - beat, ``tkeep``, ``tlast``
   * - P
     - previous beat (bytes 8 to 31)
     - the part of the last consumed beat that the rotator still needs
   * - A
     - parser, on beat 0
     - version, next header, low 8 bytes of the destination compared with every SID
   * - B
     - parser, on beat 1
     - rule bits, match vector, ``HL``, rotate amount in one copy per 32-bit slice, first output beat
   * - C
     - parser, one cycle after B
     - verdict, interface, static flag, header slot
   * - R
     - rotator output
     - rotated beat
   * - T
     - transit register, in the middle of the block
     - beat with ``tuser``, valid only for packets that pass
   * - O
     - ``svc_tx`` output slice, at the east pins
     - port register

With ``q = ceil(HL / 32)``, input beat ``q`` is the first one that completes an inner beat.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - 0
     - beat 0 accepted into the input slice
   * - 1
     - beat 0 in I: version, next header and destination bytes 24 to 31 against every SID, header slot allocated,
       and bank 0 takes beat 0 from the header bus
   * - 2
     - beat 1 in I: destination bytes 32 to 39, SRH rules, ``HL``, rotate amount and first output beat registered
       into B, and bank 1 takes beat 1 with Segments Left less one
   * - 3
     - B to C: first failing rule, lowest matching SID, interface and static flag
   * - q + 1
     - input beat ``q`` in I: the rotator joins bytes of the previous beat with bytes of this one into R
   * - q + 2
     - R to T, gated by the verdict, with ``tuser``
   * - q + 3
     - T into the output slice
   * - q + 4
     - first ``svc_tx`` beat valid

The strip latency is therefore ``q + 4`` cycles. The verdict is in C from cycle 4 on, and ``q`` is at least 2, so it
is always ready when the first inner beat reaches T.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ``HL`` (bytes)
     - 64
     - 72 to 96
     - 104 to 128
     - 136 to 160
     - 168 to 192
   * - strip latency (cycles)
     - 6
     - 7
     - 8
     - 9
     - 10

These are the figures of the strip unit bench (``tb/unit/strip/run``) on an idle path. The longest header gives 10
cycles, one under the bound. When the last input beat still holds inner bytes past the rotate offset, one flush cycle
sends them alone. The next packet produces no output before its input beat 2, so the flush never meets another output
and costs no input cycle. A packet that is not longer than ``HL`` never reaches an input beat that produces output, so
the length rule needs no gate on the output and decides only the counter and the learn.

Header staging
^^^^^^^^^^^^^^

Each packet's header is kept at the banks in one of three capture slots, used in turn, until its learn request has
been taken. The bus that leaves the rotator carries only the inner packet, so the header beats go east on a 256-bit
header bus of their own, which is the output of the input register I. The bus runs past the six banks, and bank
``b`` takes beat ``b`` of a packet into that packet's slot, so each bank holds its own beat of every slot. A header beat is therefore taken by its bank in the cycle it is in I, and is in its slot from the next
cycle on.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Header bus signal
     - Bits
     - Meaning
   * - ``header_data``
     - 256
     - the beat in I, bytes as received
   * - ``header_valid``
     - 1
     - the beat in I is a header beat (index below the first output beat) and has a slot
   * - ``header_beat``
     - 3
     - index of the beat in its packet, which names the bank that takes it
   * - ``header_slot``
     - 2
     - capture slot of the packet, 0 to 2
   * - ``header_segment``
     - 1
     - the beat holds Segment List[SL - 1]
   * - ``header_segment_high``
     - 1
     - the segment is in bytes 16 to 31 of the beat, else in bytes 0 to 15

The bus is not gated by ``advance``. A beat that waits in I is taken again in every cycle it waits, which writes the
same bytes again, so no control signal of the bus depends on the ready of the ``svc_tx`` slice at the east edge. A
first beat that waits for a busy slot is not taken. Beats from the packet's first output beat on hold no header bytes
and are not taken, so a waiting request never changes.

The learned header differs from the received one in two fields, and both edits are made at the banks. Bank 1 stores
Segments Left (byte 43) less one. The new destination is Segment List[SL - 1], which can lie in any of beats 1 to 5.
The parser flags the beat and its half while the beat waits in I, and in that cycle bank 0 takes segment bytes 0 to 7
as header bytes 24 to 31 and bank 1 takes segment bytes 8 to 15 as header bytes 32 to 39.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Bank
     - Each capture slot
     - Written by a learn
   * - 0
     - beat 0 bytes 0 to 23, destination bytes 24 to 31
     - always
   * - 1
     - destination bytes 32 to 39, beat 1 bytes 40 to 63 with Segments Left less one
     - always
   * - 2 to 5
     - beat ``b``
     - when ``HL`` is above ``32b``

Each group of a slot has its own clock gate. The learn request (interface, hash, ``HL`` and ``learn_slot``) still
goes from the aligner to the tag pipeline. The banks write a learn in the cycle after its decision cycle, straight
from the slot that ``learn_slot`` named in the decision cycle, so an entry always takes the whole header of one packet
(design review R1 and C1). Each bank keeps eight one-hot copies of ``learn_slot``, one for each 32-bit slice, loaded
in every cycle, so each write-data bit is an AND-OR of three slot bits, and in the write cycle the copies hold the
decision cycle's ``learn_slot``.

The slot is still freed at the learn handshake, which ends the decision cycle. The next packet that takes the slot
consumes its beat 0 in the write cycle at the earliest, and bank 0 takes that beat at the edge that ends the write
cycle, the same edge at which the bank samples the old one. Beats 1 to 5 and the destination bytes of that packet
arrive later still. The slot timing is unchanged, so the cycle tables below still hold and three-beat packets keep
two free cycles per slot. The strip unit bench checks the header on the write data at the edge that ends the write
cycle, for every learn. It fails on two faulty variants, tried on a copy: write selects that follow the live
``learn_slot`` (21 headers wrong) and a slot freed at the request rather than at the handshake (8 headers wrong).

Without the 6 x 256 posted flops and their six clock gates, ``make synth`` gives 51,398 cells and 15,630 flops
(build ``band_rtl_synth``) against 54,395 and 17,166 with them. Learns start at most every other cycle, so the write
cycle of one learn is never the decision cycle of the next.

The design review's case C1 is two back-to-back 224-byte dynamic packets A and B (``HL`` 192, 32 inner bytes), whose
learns are answered at once. A trace of the strip unit, driven as its bench drives it, gives this sequence:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Packet A
     - Packet B
   * - 0 to 6
     - beats 0 to 6 accepted
     - 
   * - 1 to 6
     - beats 0 to 5 in I, taken into slot 0 by banks 0 to 5
     - 
   * - 7 to 13
     - 
     - beats 0 to 6 accepted
   * - 8 to 13
     - 
     - beats 0 to 5 in I, taken into slot 1 by banks 0 to 5
   * - 9
     - learn request from slot 0
     - 
   * - 10
     - decision cycle
     - 
   * - 11
     - banks written from slot 0, tag written, slot 0 free
     - 
   * - 16
     - 
     - learn request from slot 1
   * - 17
     - 
     - decision cycle
   * - 18
     - 
     - banks written from slot 1, tag written

A third packet accepted in cycle 14 takes slot 2, and its beat 0 reaches bank 0 in cycle 15. A's learn never sees
B's beats, which go to another slot.

A slot is allocated when the packet's beat 0 is consumed from the input register. It is freed at the verdict when the
packet is not learned (dropped, too short or of a static SID), and otherwise at the learn handshake. The learn request
rises from a flop ``q + 4`` cycles after beat 0 is accepted (``q + 3`` for a packet of one inner beat), once the slot
has both its verdict and the hash of inner beats 0 and 1. Requests go in packet order. While a request waits, the next
slot can become ready behind it, so the next request takes the first ready slot after ``learn_slot`` in slot order,
which holds the older packet. A slot takes a hash only while it is marked for learning, so the late hash of a dropped
packet cannot land in a slot that the next packet already owns. Beat ``q - 1`` of a packet is in its slot by cycle
``q + 1``, well before the request.

Three-beat packets (``HL`` 64 to 88) set the slot count. With its learn answered one cycle after the request, such a
packet holds its slot from cycle 2 to cycle 7, counted from the acceptance of its beat 0, and the packet two places
behind it has its beat 0 in I in cycle 7. With two slots that beat waited one cycle for the slot, and
``net_rx_tready`` fell at its beat 2. The testbench run ``header_pairs`` counted 33 such stall cycles in 3,873 beats
at commit e713ce4. With three slots the slot is next used by the packet three places behind, in cycle 10. A trace of
the strip unit bench, with back-to-back 88-byte packets A to E (``HL`` 72, 16 inner bytes) and learns answered at
once, gives this sequence. Packet ``k`` is accepted in cycles ``3k`` to ``3k + 2``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Cycle
     - Slot 0
     - Slot 1
     - Slot 2
   * - 1
     - A's beat 0 in I, taken by bank 0
     - 
     - 
   * - 4
     - A's verdict
     - B's beat 0 in I
     - 
   * - 6
     - A's learn request
     - 
     - 
   * - 7
     - A's decision cycle
     - B's verdict
     - C's beat 0 in I
   * - 8
     - A written, slot free
     - 
     - 
   * - 9
     - 
     - B's learn request
     - 
   * - 10
     - D's beat 0 in I
     - B's decision cycle
     - C's verdict
   * - 11
     - 
     - B written, slot free
     - 
   * - 13
     - D's verdict
     - E's beat 0 in I
     - C's decision cycle

Each slot is therefore free for two cycles before its next packet arrives. When every slot is busy, the next
packet's beat 0 waits in the input register, and the input slice fills behind it. The figures below come from the
strip unit bench (``tb/unit/strip/run``) at commit 07f1348:

* Three-beat packets at every header length from 64 to 88 bytes, back to back and also in pairs ahead of a longer
  header, take 325 cycles for 325 beats with learns answered at once or two cycles late. On the two-slot RTL of
  e713ce4 they took 360 and 399 cycles.
* With learns answered three cycles late, each learn takes four cycles, longer than a three-beat packet, so no slot
  count keeps such packets at line rate. The same packets take 382 cycles, with no learn lost and every learn in
  packet order.
* The R1 profile (96 packets with 64, 96 and 192-byte headers) takes 512 cycles for 512 beats with learns answered at
  once and with every learn three cycles late. With two slots the late case took 558 cycles.

At commit d66e901 the testbench run ``header_pairs`` counts no stall cycle. A count of ``net_rx_tready`` taken outside
the bench finds none in ``learn_back_to_back`` either, whose restore misses take tag reads (3 cycles before). The tag
pipeline answers a learn one cycle after the request unless a restore lookup or an ``END`` takes the read port first,
and the next cycle is then the learn's. The plan's delay line is the beat stream of the input register itself. Each
bank takes only its own beat from the bus, so no select over line positions is needed and a slot's flops toggle only
when a header beat is written (design review D1).

Restore path
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Work
   * - 0
     - lookup
     - beat 0 accepted into the ``svc_rx`` input slice
   * - 1
     - lookup
     - beat 0 out of the slice into the packet FIFO and the first-beat register
   * - 2
     - lookup
     - beat 1 out of the slice, flow hash of beats 0 and 1, key, set, static selection, inner length ``L`` and
       version check registered
   * - 3
     - tag
     - key register drives the tag read arbitration, and the tag RAMs sample the set
   * - 4
     - tag
     - tag words with the same-edge bypass, two-way compare including the pinned bit, hit way and ``HL``, then packet
       descriptor, scoreboard entry and LRU bit registered
   * - 5
     - inserter
     - sequencer issues header slot 0, bank 0 address and enable registered at the bank
   * - 6
     - data
     - bank 0 samples its address, and the read select copies are registered
   * - 7
     - data
     - bank 0 read data through the read chain into the west header register
   * - 8
     - inserter
     - payload length rewrite and splice into the ``net_tx`` output slice
   * - 9
     - 
     - first ``net_tx`` beat valid

The restore latency is 9 cycles, two under the bound, and the cache unit bench measured 9 over header lengths from 64
to 192 bytes. A single-beat packet takes 9 cycles too.

The read data reaches the splice on one 256-bit read chain. It starts in the pin channel of banks 4 and 5, passes
the channel of banks 2 and 3 and that of banks 0 and 1, and ends at the west header register. In each channel the
facing pair gates its read data with its registered select copies and ORs it into the passing word, one AND-OR cell a
bit, so the chain has three links and as many cells as the tree it replaces. Only the bank read in the cycle before
has its selects set. The links are kept nets, so that synthesis cannot rebuild the chain as one tree whose six inputs
would each run the length of the row.

The chain is not registered between the channels, because one bank read and the whole chain fit in the read cycle.
We estimate the read from bank 5, the longest, from the figures below (slow corner).

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Part of the read cycle
     - Delay
     - Source
   * - macro clock to output, with the 10% derate
     - 240 ps
     - Liberty view, 218 ps
   * - AND-OR cells of the chain from bank 5, with the 5% derate
     - 107 ps
     - synthesized netlist without wires (102 ps, against 70 ps for the old bank 5 path)
   * - wire along the row, about 165 um and the turn into the south band
     - 300 to 400 ps
     - the old bank 5 path spent 180 ps on 82 um and the turn, run base_route_01
   * - total
     - 650 to 750 ps
     - against 947 ps, the cycle less 30 ps uncertainty and 23 ps setup

The old paths measured 493 ps from bank 5 and 731 ps from bank 0, through a tree that placement had pulled to the
middle of the row, on the placed database of run base_route_01 (``8_detail_place.odb``, placement parasitics, ideal
clocks). A register in the chain would add a cycle to every header read, and a fifth output credit and west buffer
entry to keep one beat per cycle.

The inserter sends each output beat through four slot stages: issue, bank address at the bank, read bus and FIFO pop,
and splice. A header of ``HL = 32q + r`` bytes takes ``q`` header slots, then one slot per payload beat (the first
also reads bank ``q`` when ``r`` is not 0 and takes bytes 0 to ``r - 1`` from it), and one flush slot when the last
beat's bytes and ``r`` exceed 32. Packets that miss or are malformed use discard slots, which pop the FIFO without
output. The sequencer schedules the next packet's header reads to follow the previous packet's last beat, so hits
leave back to back at one beat per cycle.

Every output slot takes one of four credits when it is issued and returns it when its beat enters the output slice.
While ``net_tx`` is held, up to four spliced beats wait in a four-entry west buffer, and the sequencer stops issuing.
Bank reads therefore follow the output, and a restore keeps its way held in the scoreboard until its last bank read
has been issued. Four credits cover the four-cycle loop from issue to the output slice, so they keep one beat per
cycle.

The packet FIFO holds 8 beats and is also the east-to-west transit of the south band. The descriptor queue and the set
scoreboard hold 8 entries each. Every descriptor has a beat in the FIFO, so neither can overflow, and a lookup is
granted only while the scoreboard has room.

The FIFO's write, issue and read pointers and the west buffer's head and tail are one-hot flops. The payload read is
an AND-OR of the eight entries under the read pointer, and the output slice takes an AND-OR of the four west entries
and the splice bypass, whose five selects are flops loaded from the next head and count, so an empty buffer selects
only the bypass. The cycle behaviour is that of the binary pointers they replace. ``make synth`` gives 54,395 cells
with these reads (build ``band_rtl_synth``) against 58,340 with the variable part-selects at ec0453a.

Masquerading revision
^^^^^^^^^^^^^^^^^^^^^

In the masq revision a masquerading packet passes each path whole and leaves only once every rule of its path has
been decided (design review C2). With ``h = floor(HL / 32)``, the beat that holds byte ``HL``, the length rule is
decided at input beat ``h`` or at an earlier last beat, and every other rule by beat 1. On restore the segment lies
in beats 1 to 5 and never after beat ``h``. ``h`` equals ``q`` when ``HL`` is a multiple of 32 and is ``q - 1``
otherwise. The rules below follow the review of this plan (design review Q1 to Q10), and each is tied to the beats
of the packet rather than to a fixed cycle, so gaps in the input and backpressure move nothing out of step.

Strip
"""""

The strip path needs somewhere for the waiting beats, because it keeps no beats after the rotator (design review
D1) and each header capture slot holds beats 0 to 5 of one packet only. The masquerading beats therefore use the
existing stages without rotation and wait in a beat buffer between R and T:

* P holds the whole previous beat, with bytes 0 to 7, all of ``tkeep`` and ``tlast`` added.
* R takes beat 0 of every packet from P, unrotated, in the cycle in which beat 1 is consumed, whatever the packet's
  kind, with Segment List[0] bytes 0 to 7 (bytes 16 to 23 of beat 1, which is in I) as bytes 24 to 31. A one-beat
  packet's beat 0 follows the last-beat rule below and goes to R in the cycle after it was consumed. Stage A marks
  nothing. R is free in that cycle, because the previous packet's last load of R (its flush or its last beat) comes
  no later than the cycle in which this packet's beat 0 is consumed, and a base packet's first inner beat comes with
  input beat ``q``, at least 2. Beat 0 of a base packet is dropped from R, and the flow hash, the learn request and
  the inner beat count skip it.
* R takes each later masquerading beat from P in the cycle in which the packet's next beat is consumed, and the last
  beat in the cycle after it was consumed. This is the base rotator's load rule, with rotate 0 and P as the only
  source (design review Q5). Beat 1 takes bytes 0 to 7 from its own bytes 24 to 31, and Segments Left less one at
  byte 11. An unrotated beat enters R as a fifth term of the rotator's AND-OR, and its load blocks the four rotate
  selects, so R has no select of its own behind the rotator.
* The write of beat 0 into the buffer is decided in the cycle C loads, which is the cycle after R took it, from the
  kind that C loads. The R source of beat 1 and the writes of later beats follow the same kind. Beat 2 can be
  consumed in the C load cycle itself, so the R source of beat 1 is selected by the kind as C loads it, decoded in
  that cycle from the B match bits and the SID table.
* The beat buffer holds five beats with ``tkeep``, ``tlast``, ``tuser`` and the kind, and is placed beside R. While it
  holds a beat, every beat from R for T is written into it, so packets keep their order. An empty buffer is
  bypassed.
* The first entry of a masquerading packet is held until C fires with a pass. A drop sets the write pointer back to
  that entry, and the packet's later beats are not written. Only one packet is in C, so only the youngest packet in
  the buffer can be held.
* The parser keeps a masquerading bit for each SID and C carries the kind. A masquerading packet never requests a
  learn, and its slot is freed at the fire as a static packet's is.

The base parser reads the SID table in three cycles: address bytes 0 to 7 with A, in the cycle beat 0 is consumed,
address bytes 8 to 15 and the valid bits with B, in the cycle beat 1 is consumed, and the static bits and interfaces
at the C load. The masq parser moves the valid bits to the C load as well, so the valid, static, masquerading and
interface fields of every SID are read in one cycle, and every choice that depends on them (the match, the kind, the
write of beat 0, the R source of later beats, the learn, ``tuser`` and the counters) comes from that one read. A
``SID_CTRL`` write then gives each packet its old or its new binding whole (design review Q6). The C load comes after
beat 0 has been accepted, so a packet accepted after the write has been acknowledged always gets the new binding.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work, masquerading strip with ``HL`` 192
   * - 0
     - beat 0 accepted into the input slice
   * - 1
     - beat 0 in I: version, next header and destination bytes 24 to 31 against every SID address, as in the base
   * - 2
     - beat 1 in I: B as in the base but without the valid bits, and R takes beat 0 from P with Segment List[0]
       bytes 0 to 7 from I
   * - 3
     - C loads from one read of ``SID_CTRL`` with the kind, beat 0 written into the buffer and held, and R takes the
       edited beat 1 from P as beat 2 is consumed
   * - 4 to 7
     - beat ``k`` written into the buffer at the end of cycle ``k + 3``, and beat 6 in I in cycle 7 decides the
       length rule into C
   * - 8
     - C fires with a pass, beat 0 leaves the buffer head for T with ``tuser``, and beat 5 is written
   * - 9
     - T into the output slice
   * - 10
     - first ``svc_tx`` beat valid

The masquerading strip latency is therefore ``h + 4`` cycles. Beat ``k`` is written at the end of cycle ``k + 3``
and beat 0 leaves at the end of cycle ``h + 2``, so ``h - 1`` entries are in use from then on while the packet
streams, 5 at ``HL`` 192. The count grows only while a held first entry is at the head of the buffer, and that
lasts until at most ``h - 1`` beats of its packet are in. Base packets behind a masquerading one send fewer beats
than they take in, and every gap in the input drains one entry. Five entries therefore serve every mix of kinds,
and the input never waits on the buffer. The load rule keeps this bound under input gaps as well. With a gap before
beat 6 at ``HL`` 192, beat 5 stays in P until beat 6 is consumed and is written in the cycle of the fire, as the
head leaves, so no beat has to wait in R. A gap of ``g`` cycles before beat ``h`` moves the fire, and the first
output beat with it, ``g`` cycles later, and the beats behind the gap reach R later too. Back-to-back 65-byte
masquerading packets (three beats, ``HL`` 64) leave one beat a cycle with a latency of 6 and one entry in use. A
masquerading packet holds its capture slot from beat 0 to the fire in cycle ``h + 2``, as a static packet does, so
it adds no slot wait of its own. The slot wait behind two pending learns (``strip_stall`` in ``signoff/pending``)
concerns dynamic packets and is not changed.

``STATUS`` bit 0 stays 0 while the buffer holds a beat, held or not. The flow hash and the learn request take their
inner beats from R, ahead of the buffer. Taken from T, a dynamic packet behind five buffered beats would learn up
to five cycles late and hold its capture slot that much longer.

The buffer's pointers are one-hot, and an empty buffer picks no entry, so the head and the bypass from R form one
AND-OR of six terms into T. Its selects come from flops, and the fire reaches only the pointers and the clock gate
and valid bit of T. That AND-OR lies on the path from R to T, which crosses half the north band, and the buffer's
1,480 flops go into that band, whose horizontal layers seemed to need about 1.3 times their track capacity (run
base_route_01; run base_groute_03 traced most of that figure to CUGR's layer range, and the band's middle is still
over capacity on M2 and M4). Neither the path nor the band has an estimate yet. The masq placement is to report the R to T paths
and the north band's congestion before the buffer is accepted. If either fails, the buffer moves east beside T, where
only the bypass term is left on the long wire.

Restore
"""""""

The restore path already holds every packet in its FIFO while the sequencer works, so the masquerading return
needs no new storage for beats:

* The lookup compares ``tuser`` with the interface of every valid masquerading SID when beat 0 leaves the input
  slice, and checks the return rules of beats 0 and 1 with the key. A masquerading key takes no tag read and no
  scoreboard entry and moves on at once, as a malformed one does, so it holds no set and no learn is dropped as
  held on its account.
* The lookup counts the packet's beats to 7 and decides the length rule as beat ``h``, or an earlier last beat,
  leaves the input slice. ``h`` is taken only from a Hdr Ext Len of at most 18, since any other value drops the
  packet at beat 1. The result travels with the packet in the lookup's key and resolve registers and is merged into
  the descriptor as it is queued, on the queueing edge too. A result that comes later is written into the entry
  queued last, which is always the packet's own, because the next descriptor needs the next packet's beat 1
  (design review Q1).
* The descriptor is queued in cycle 4 with the kind, the segment's beat ``s`` and half, and a verdict that is open,
  pass or drop.
* The sequencer gives a masquerading packet one slot per beat at rotate 0, with no header slot, no bank read and no
  flush. Slot 0 is issued as soon as the descriptor is at the queue head and a credit is free, whatever the verdict,
  and each later slot waits for its beat in the FIFO, as a payload slot does (design review Q2). A descriptor whose
  verdict is already a drop gets discard slots, which take no credit.
* The verdict is used at stage 2, where slot 0 pops the FIFO. While it is open, stage 2 holds slot 0 and stage 1
  holds the slot behind it, no slot is issued and stage 3 takes none. Only slots of the same packet can be behind
  slot 0, because a packet with an open verdict has at least three beats and its slots are issued in order. The hold
  ends in the cycle in which the verdict is in the descriptor (design review Q9). Only beats 0 to ``h - 1`` of the
  held packet are in the FIFO then, so a hold never meets a full FIFO, and the FIFO's ready to the lookup does not
  wait for the verdict.
* A pass sends the beat. A drop turns slot 0 and the packet's slots in stages 0 and 1 into discard slots and returns
  their credits in that cycle, and the packet's later slots are discard slots without credits (design review Q3).
* The issue pointer names beat 0's FIFO entry when slot 0 is issued, so the entry ``issue pointer + s`` and the half
  that hold the segment are registered then as a one-hot pick of the FIFO's 16 halves. At stage 2 of slot 0 with a
  pass, an AND-OR over the 16 halves loads the segment into a segment register. The pick is replaced only at the next
  packet's slot 0, which is issued after this packet's slot 2 and so after its slot 0 has left stage 2. Each slot
  carries a splice tag through stages 0 to 3. At stage 3 the slot tagged beat 0 takes segment bytes 0 to 7 into
  bytes 24 to 31, and the slot tagged beat 1 takes bytes 8 to 15 into bytes 0 to 7, however many cycles ``net_tx``
  backpressure has put between them (design review Q4). The payload length is left as it is. The register still
  holds the packet's segment then, because the next packet's slot 0 reaches stage 2 only after the packet's slot 2
  has.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Work, masquerading return with ``HL`` 192 and SL 7
   * - 0
     - lookup
     - beat 0 accepted into the ``svc_rx`` input slice
   * - 1
     - lookup
     - beat 0 into the packet FIFO and the first-beat register, ``tuser`` against the masquerading SIDs
   * - 2
     - lookup
     - beat 1 out of the slice, return rules of beats 0 and 1, ``HL``, ``h``, ``s`` and half registered with the key,
       length result open
   * - 3
     - lookup
     - the masquerading key moves on without a tag read or a scoreboard entry
   * - 4
     - lookup
     - descriptor queued with its verdict open
   * - 5
     - inserter
     - descriptor at the queue head, slot 0 issued with its tag for beat 0
   * - 6
     - inserter
     - slot 0 in stage 1 without a bank read, slot 1 issued with its tag for beat 1, and beat 5, which holds
       Segment List[7], pushed
   * - 7
     - inserter
     - slot 0 held at stage 2 with its verdict open, and beat 6 out of the slice writes the pass into the queued
       descriptor
   * - 8
     - inserter
     - stage 2 with the pass, beat 0 popped into the payload register, segment read from entry read pointer + 5, and
       slot 2 issued
   * - 9
     - inserter
     - stage 3, segment bytes 0 to 7 spliced into bytes 24 to 31 at rotate 0, into the ``net_tx`` output slice
   * - 10
     - 
     - first ``net_tx`` beat valid

Where the length result goes depends on ``h``, with back-to-back beats:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - ``HL`` (bytes), ``h``
     - beat ``h`` leaves the slice
     - result written
   * - 64 to 88, 2
     - cycle 3
     - into the resolve register, as the key moves on
   * - 96 to 120, 3
     - cycle 4
     - into the descriptor as it is queued
   * - 128 to 192, 4 to 6
     - cycle ``h + 1``
     - into the queued descriptor

The masquerading restore latency is therefore ``max(h, 5) + 4`` cycles. Beat ``j`` enters the FIFO at the end of
cycle ``j + 1`` and leaves at the end of cycle ``max(h, 5) + j + 2``, so ``max(h, 5) + 1`` beats are in it, 7 at
``HL`` 192. That is within its 8 entries, so ``svc_rx_tready`` stays 1 for masquerading traffic. Back-to-back
65-byte packets get each slot 0 in the packet's own cycle 5, right after the previous packet's third slot. They leave
one beat a cycle with a latency of 9 and 6 entries in use. A masquerading packet behind a hit waits for the hit's
last slot as any packet does, and its beats then follow one a cycle. A gap of ``g`` cycles before beat ``h`` holds
slot 0 at stage 2 for ``g`` more cycles, so the packet leaves ``g`` cycles late and the packets behind it, whose own
input is ``g`` cycles later too, keep their latency. A cancel and reissue of the slots, which the hold replaces,
cost 3 cycles for a 1-cycle gap and gave a 65-byte return behind such a packet at ``HL`` 192 a latency of 12.
``STATUS`` bit 1 stays 0 while a descriptor is queued, so a pending verdict counts.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10 10

   * - ``HL`` (bytes)
     - 64
     - 72 to 88
     - 96
     - 104 to 120
     - 128
     - 136 to 152
     - 160
     - 168 to 184
     - 192
   * - ``h``
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5
     - 6
   * - strip, base kinds
     - 6
     - 7
     - 7
     - 8
     - 8
     - 9
     - 9
     - 10
     - 10
   * - strip, masquerading
     - 6
     - 6
     - 7
     - 7
     - 8
     - 8
     - 9
     - 9
     - 10
   * - restore, masquerading
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 10

Both paths stay within 11 cycles with back-to-back beats, with one spare cycle at ``HL`` 192.

Counters
""""""""

Masquerading packets count in ``STRIP_RX_PACKETS`` and ``RESTORE_RX_PACKETS`` at their last input beat, as every
packet does. ``STRIP_MASQ`` counts together with ``STRIP_TX_PACKETS``, at the transfer of the last beat on
``svc_tx``, from the kind bit that the buffer, T and the output slice carry beside ``tuser``. ``RESTORE_MASQ``
counts together with ``RESTORE_TX_PACKETS``, when the last beat enters the ``net_tx`` output slice, from a kind bit
carried through stage 3 and the west buffer. A strip drop counts at the fire, as in the base, and
``RESTORE_MASQ_MALFORMED`` counts when slot 0 of a dropped packet leaves stage 2, whether it was issued as a discard
slot or turned into one there. Each counter therefore takes at most one event a cycle, and none needs a second event
input (design review Q7).

Checks
""""""

``tb/unit/masq_model/run`` (commit 4c0c960) schedules the tables above for back-to-back 65-byte packets, every
header length alone, 224-byte packets with ``HL`` 192, ``HL`` 192 and 64 alternating, every pair of a masquerading
and a base header length with a dropped packet between, and four random strip mixes of 400 packets. It also runs the
rules of this subsection beat by beat: the failing cases of design review Q1 to Q6 and Q9, every header length alone
against the latency table, 1 to 4 idle input cycles before every beat at every header length (1,600 runs),
``SID_CTRL`` writes at every cycle of a packet (144 runs), ``net_tx`` held while slot 1 waits for a credit (36 runs)
and random mixes with gaps, drops, writes and ``net_tx_tready`` at 60 and 25%. Every case passes, with worst figures
of 10 cycles on each path for every packet whose own beats arrive back to back, 5 buffer entries on strip and 7 FIFO
entries on restore while ``net_tx_tready`` is 1. Each rule that the review replaced fails its own case again in the
same run. It models the rules, not the RTL, and the masq testbench is to check both paths on the RTL.

The strip and cache unit benches (``tb/unit/strip/run``, ``tb/unit/cache/run``) check the masq RTL and pass at commit
5b85d1d. Besides every header length alone and each rule at its latest beat, the strip bench puts 1 to 4 idle cycles
before every beat up to ``h + 1`` at every header length, alone and with a 65-byte masquerading packet and a dynamic one
right behind (632 runs). It also flips a SID between dynamic and masquerading at each of 12 edges from the acceptance of
beat 0, both ways at every header length (408 packets), and each packet must leave whole under the binding that the
parser read at its C load. The buffer never holds more than 5 entries, and the worst latency is 10 cycles with
back-to-back beats and 14 with a 4-cycle gap at ``HL`` 192, and a packet behind a gap is held to 11. The cache bench
adds returns at ``HL`` 192 that end in beats 2 to 5 between passes, minimum returns back to back at every ``HL`` from 64
to 120, returns exactly ``HL`` long before line-rate returns, ``net_tx`` held 8 to 32 cycles behind a return (25 runs),
and 1, 2 or 4 idle cycles before every beat up to ``h + 1`` at every ``HL`` with a 65-byte return behind (237 runs, at
most the table plus the gap, and 10 cycles for the return behind). Every credit must be back after each drain, and a
hold must never meet a full FIFO. Each change below, made alone to a copy of the RTL, failed its bench:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Change
     - Bench
     - First error
   * - R takes a masquerading beat in the cycle after it was consumed
     - strip
     - write into a full beat buffer
   * - R takes beat 0 in the cycle after it was consumed, with whatever beat is in I
     - strip
     - svc_tx packet of 204 bytes differs from the expected 236 bytes (HL 192)
   * - the write of beat 0 decided from the SID table of the cycle before the C load
     - strip
     - svc_tx packet of 47 bytes differs from the expected 79 bytes (HL 64)
   * - the length result not merged in the key and resolve registers
     - cache
     - traffic did not drain
   * - a drop at stage 2 returns only the credit of slot 0
     - cache
     - 3 output credits not returned after the path drained
   * - beat 1 spliced one cycle after beat 0
     - cache
     - net_tx packet 385 differs, behind ``net_tx`` held
   * - the hold released one cycle after the verdict is in the descriptor
     - cache
     - masquerading return latency 11 cycles at HL 192
   * - the hold kept after a drop
     - cache
     - slot 0 held at stage 2 with the FIFO full

Size
""""

The figures below are the differences from the base RTL in the project's synthesis settings (``make synth`` with
``flow/config.mk``), with ``SYNTH_HIERARCHICAL=1`` so that each unit keeps its cells. The masq RTL is that of commit
a823c7f and the base RTL that of main at 9448137.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Added logic
     - Flops
     - Cells, flops included
   * - strip aligner: beat buffer of 5 x 296 bits with one-hot pointers, P widened, unrotated beats into R, kind bit
       in T and the output slice
     - 1,584
     - 3,667
   * - strip parser: the SID table read at the C load, kind in C
     - 1
     - -165
   * - restore lookup: interface compare, return rules, length result in the key and resolve registers
     - 20
     - 286
   * - restore inserter: descriptor fields, issue rule, stage 2 hold and drop, splice tags, segment pick, AND-OR over
       16 halves, segment register and splice, kind bit in the west buffer
     - 206
     - 2,484
   * - ``SID_CTRL`` bit 2 and counters 16 to 18
     - 106
     - 506
   * - total
     - 1,917
     - 6,778

The flat synthesis of the same RTL gives 65,184 cells, 19,062 of them flops, against 58,340 and 17,145 for the base
RTL, so the masq revision has 11.7% more cells and 4.3% more cell area (27,051 against 25,925 um2). That is about
2,200 cells over the 63,000 that this subsection estimated from bit counts. About 600 of them come from the base,
which now synthesizes to 58,340 cells against the 57,710 of the frozen RTL of run base_route_01, and about 1,500
from the added logic, 6,844 cells against 5,330. The strip aligner and parser take about 480 more than their three
estimated rows and the restore lookup and inserter about 880 more, mostly in selects and control around the buffer
and the segment read. Synthesized alone with Yosys and ABC, a read written as a variable part-select took about
twice the cells of an AND-OR with a registered one-hot pick (3,490 against 1,280 for the segment, 1,780 against 890
for the buffer head), so both are read that way.

Header cache
------------

The cache holds 256 headers of up to 192 bytes in 128 sets of two ways. Way ``w`` of every set lives in tag RAM ``w``
at the address of the set. The header of entry ``{set, way}`` is stored at that 8-bit address in the six data banks,
with beat ``b`` in bank ``b``, so a header is written in one cycle and read one beat a cycle.

Tag entry
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - entry hits and can be restored
   * - 1
     - pinned
     - static entry, or a way reserved for a static write
   * - 7:2
     - interface
     - return interface of the key
   * - 32:8
     - hash
     - flow hash bits 31:7, above the set index
   * - 36:33
     - age
     - aging visits since the last learn
   * - 44:37
     - length
     - header length ``HL`` in bytes
   * - 63:45
     - 
     - 0

The two flags give four states. A free way has valid 0 and pinned 0, a reserved way valid 0 and pinned 1, a dynamic
entry valid 1 and pinned 0, and a static entry valid 1 and pinned 1 with a zero hash.

A dynamic key is ``{interface, H[31:7]}`` in set ``H[6:0]``, where ``H`` is the flow hash of the inner packet. The
hash covers the addresses, the protocol or next header and the ports, so a packet gives the same key when it is
stripped and when it comes back from the service. A static key of interface ``i`` is ``{i, 0}`` in set ``i``, so
static entries can occupy only sets 0 to 63 and at most two of them share a set. The lookup compare includes the
pinned bit, so a static lookup matches only static entries and a dynamic lookup only dynamic ones, even for a flow
whose hash equals its interface number. A learn updates only a dynamic entry and is dropped when its key equals a
static entry's.

Tag ports
^^^^^^^^^

The tag RAMs have one read and one write port each. Both RAMs are read together at the address of one set, and each is
written on its own. The read port goes, in order of priority, to a learn that has waited one cycle, an ``END`` that
has waited one cycle, a restore key, a learn, an ``END``, and an aging visit. ``END`` and aging are never read in a
learn's decision cycle, because the learn writes in the next one. The write port takes one operation a cycle: the
clear walk, a learn write, an ``END`` or aging write-back, or, in a cycle that no other writer owns, ``BEGIN`` and
``REMOVE``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - Operation
     - Tag read
     - Decision
     - Tag write
   * - restore lookup
     - cycle after the key
     - hit way and ``HL``, descriptor and scoreboard entry registered
     - none (LRU bit in flops)
   * - learn
     - decision cycle D
     - a drop on a key match with a static way, else a key hit on a dynamic way, else a free way (way 0 first), else
       the LRU way if it is dynamic, else the other way if it is dynamic, else dropped
     - D + 1, with every beat of the header, unless cancelled, held or in conflict
   * - ``END``
     - cycle Y
     - static word, and the other way freed (valid 0, pinned 0) when it holds a valid static entry of the same
       interface
     - Y + 1
   * - aging visit
     - cycle A
     - age plus one on valid dynamic ways, invalid at age 15
     - A + 1, changed ways only
   * - ``BEGIN``, ``REMOVE``
     - none
     - 
     - cycle of issue
   * - clear walk
     - none
     - 
     - 128 cycles after every core reset, both RAMs

Learns start at most every other cycle, so one learn is in its decision cycle and one in its bank write at a time.
Aging visits one set every ``AGE_INTERVAL`` cycles, in cycles when the read port is otherwise idle, and at most every
other cycle, because a visit writes back in the cycle after its read. When a visit removes both ways, ``AGED_OUT``
counts in two consecutive cycles. A static command is reported done one cycle after its write, and the regs then
acknowledge the ring access.

Ordering rules
^^^^^^^^^^^^^^

The cache keeps these rules, which are also the properties that the Murphi models check:

* A restore read of a bank comes first. A learn write that meets a restore read of a bank it needs in the same
  cycle is dropped whole and counted, and its tag is not written. The conflict is known a cycle ahead from the
  sequencer's issue, so the write enable is an AND of flops.
* The tag of a learned entry is written in the cycle its beats are written, so a valid tag never points at a partial
  header.
* A set scoreboard holds the whole set from the cycle a restore key is registered until its tag read resolves, and
  after that only the way that hit, until the last bank read of that restore is issued. A miss releases the set at
  once. A learn whose chosen way is held in its write cycle is dropped.
* The tag RAM returns the old word when one edge reads and writes the same set. The written words are registered
  with a same-set flag and replace the RAM output in the reader's data cycle.
* ``END`` and aging read and write on consecutive edges through that bypass, so nothing can write between. Only
  ``BEGIN`` and ``REMOVE`` can write at the edge after a learn's read, and they cancel that learn, which is dropped
  and counted.
* Pinned and reserved ways are never victims and never age. A learn into a set with no way that may be replaced is
  dropped and counted.
* ``BEGIN``, ``END`` and ``REMOVE`` write only the tag and wait only for a free write cycle. ``ROW`` waits while a
  restore that hit its way still reads it, and for a cycle in which its bank is neither read by a restore nor
  written by a learn. Static commands are never dropped.

The data banks are addressed, in order of priority, by a restore read, a static row write and a learn write. Each
bank's read select is registered in one copy per 32-bit slice for its link of the read chain, and its write-data
select (its channel's row copy or capture slots) likewise.

Bank stages
^^^^^^^^^^^

Every register that belongs to one bank sits in a generate block ``bank_stage[b]``, so that a placement script can
find the bank from the name. The read chain's links sit in ``channel_stage[p]`` of ``rsfp_hcache_data``, for the
channel of banks ``2p`` and ``2p + 1``. After synthesis a register keeps its path, for example
``u_hcache_post.bank_stage[2].capture[1].whole.beat[17]$_DFF_P_``. The six copies of the read address are kept,
because synthesis would otherwise merge them into one register, named for one bank and driving all six macros.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Name
     - Registers
   * - ``u_hcache_post.bank_stage[b].capture[s]``
     - beat ``b`` of capture slot ``s`` (``destination_low`` at bank 0, ``destination_high`` at bank 1, ``whole``
       at banks 2 to 5), with its clock gates
   * - ``u_hcache_post.bank_stage[b]``
     - ``learn_select`` copies
   * - ``u_hcache_data.bank_stage[b]``
     - ``read_enable``, ``read_address_bank``, ``read_select``, ``row_write``, ``row_select``, and the macro
       ``u_data_bank``
   * - ``u_hcache_data.channel_stage[p]``
     - ``row_word[w]``, the static row copy of the channel, with its clock gates, and the kept ``link`` nets of the
       read chain

In run base_route_01 each bank still had its own 256-bit header path from the slots in the aligner and its own read
bus to the splice. On its post-tree database (``10_cts_repair.odb``) the x extents of the nets on those paths add up
to about 175,000 um: 70,400 um from the input register to the slots (including the input nets
that the parser and rotator share), 15,400 um from the slots to the posted buffer, and 88,800 um from the banks to the
splice register, which placement had pulled to x = 102 um. With one bus each way, each bit runs the row once, from
the input register (x = 16 um) or the splice at the west end to the pin channel of banks 4 and 5 (x = 181 um). That
is about 256 x 165 um = 42,000 um for the header bus and about as much for the read chain, 85,000 um in all, about
half of the paths of that run.

Static row copies
^^^^^^^^^^^^^^^^^

The static row register is kept as three copies, one at the mouth of each pin channel in ``channel_stage[p]``, and
banks ``2p`` and ``2p + 1`` write from copy ``p``. The register file sends only the ring's 32-bit write data and a
one-hot word write enable. Every copy takes every word write, with one enable, one data word and one reset, so the
copies agree from the first core reset on. A read of ``STATIC_ROW`` selects its word in the copy at banks 2 and 3,
which returns 32 bits to the read multiplexer in the same cycle as before. The ring sees the register as before, with
the same reset value, the same read and the same ``ROW``.

Each word of each copy has its own clock gate, which also keeps synthesis from merging the copies (768 flops under
``channel_stage[*].row_word``). The placer is left to put each copy near its channel's north mouth, where the banks'
write data enter; no script holds them there. A ring read sees copy 1 only, so copies 0 and 2 are observed through a
``ROW`` to their banks and a restore of that static header.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal from ``rsfp_regs``
     - Bits
     - Meaning
   * - ``static_row_write``
     - 8
     - word ``w`` of ``STATIC_ROW`` is written in this cycle
   * - ``static_row_write_data``
     - 32
     - the written word, the access's write data
   * - ``static_row_read_select``
     - 8
     - word of ``STATIC_ROW`` being read, one-hot
   * - ``static_row_read_data``
     - 32
     - the selected word of copy 1, back to the register file

The one register used to sit with the rest of the register file at x 75 to 131 um in the north band, beside the
register ring's pins, and broadcast its 256 bits to the write-data selects of all six banks. That bus crossed the
whole band above the macro row, through the patch above banks 2 and 3 where the router's last markers lay
(``runs/base_route_04.rst``). Sharing the header bus or the capture slots with it does not keep the ring's rule that a
``ROW`` waits a bounded time and is never dropped while the strip input takes one beat a cycle:

* On the header bus, the row would need a cycle without a header beat. Back-to-back three-beat packets with
  ``HL`` from 72 to 88 bytes have a header byte in every beat (the first output beat is beat 3, past the last one),
  and the specification allows them without end, so the bus carries a header beat in every cycle and the ``ROW``
  never ends. Taking a cycle from the input instead stops ``net_rx`` for it.
* In the capture slots, which are the only 256-bit flops at a bank, the slot at bank 0 is free for two cycles
  between such packets, and at bank 1 for three, which eight 32-bit words do not fit, and a learn would then also have
  to wait for the row.

A copy at each bank would add 1,280 flops, and a copy at each channel adds 512. On the same floorplan, both placed
on four threads from the grid database, ``make synth``, ``make band_cut`` and a CUGR trial route of the placement
(``make congestion TRIAL_STAGE=8_detail_place TRIAL_ROUTER=cugr``, shares by layer) give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - one row register
     - a copy at each channel
   * - cells after synthesis (flops)
     - 51,398 (15,630)
     - 52,482 (16,142)
   * - CUGR wire overflow
     - 752
     - 485
   * - M2 in the patch, median (cells over)
     - 89% (26.4%)
     - 88% (20.9%)
   * - M4 in the patch, median (cells over)
     - 89% (12.8%)
     - 87% (10.0%)
   * - M2 at the other two mouths
     - 61% (3.7%)
     - 56% (1.7%)
   * - north band nets crossing x = 60, 115, 175 um
     - 943, 1,390, 978
     - 756, 1,366, 882
   * - setup slack after detailed placement
     - +1.9 ps
     - +0.9 ps

The count at x = 115 um hardly falls, because that line lies 3 um east of the middle channel. The 244 row bits that
crossed it are gone, and about 125 of the new crossings are the short write-data nets of bank 2 from selects placed
just east of the line. The cells beyond the 512 flops and 16 clock gates are mostly the inverters that each
``DFFHQNx1`` flop takes. The SID entries and the event counters still crossed the band's middle, in its upper half,
through the read multiplexer and the SID compare, until they too left the register file (Remote registers).

Register ring
-------------

The ring carries two-word frames (a header and a data word) at 100 MHz from node to node. The header holds the
response and write flags, a status, a 4-bit node number and a 12-bit register word address, and the register map is
given in the interface note. The two instances on the DPU share one GDS and are told apart by their ``ring_node_id``
straps only.

Ring node
^^^^^^^^^

The ring inputs are registered at the pins like every other input, and the node looks at the registered
``ring_in_valid`` every cycle. A run of valid words starts when it rises. The first word classifies the run. A request
whose node field equals the strap is taken when the node is idle and out of reset and discarded otherwise, and every
other run that starts outside reset is forwarded through the output register, two cycles after it reached the pins. A
taken run is a frame only if it ends after exactly two words, and any other length is dropped without a response.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Work
   * - ``IDLE``
     - request fields load from the input, so they stay stable while a request is up
   * - ``ISSUE``
     - frame complete. With the synchronized ``cache_ready`` at 0 the answer is status 1 at once. Otherwise the node
       waits for the synchronized acknowledge to be 0 and raises ``ring_request``.
   * - ``WAIT``
     - the synchronized acknowledge takes the status and read data and drops the request. The synchronized
       ``cache_ready`` falling abandons the access with status 1 and wins when both come together.
   * - ``RESPOND``, ``SEND_HEADER``, ``SEND_DATA``
     - the response header (bit 31 set, status filled in) and the read or written data, then one forced idle cycle

A response starts only when the output register is idle in that cycle and the forward buffer is empty. Words that
arrive while the response owns the output go into a forward buffer of three entries (99 flops), which keeps run
boundaries and shortens a run of idle cycles to one entry. The buffer is empty when a response starts, takes at most
one entry in each of the three response cycles, and then drains one entry a cycle, so three entries are enough. With
one request outstanding on the ring nothing else arrives while the node answers, and in normal use forwarding takes
exactly two cycles.

Handshake
^^^^^^^^^

The ring node runs in ``ring_clk`` and the registers in ``core_clk``. An access crosses by a four-phase handshake:

#. The node raises ``ring_request`` from a flop, with the write flag, address and write data held in flops and
   stable while the request is up.
#. The core sees the request through a two-flop ``rsfp_sync``. It accepts it only with ``cache_ready`` at 1 and only
   after it has seen the request low since its own reset ended. The accepting edge copies the held fields into the
   core, the next cycle decodes the address into one-hot selects, and the one after carries out a write and
   registers the read data and status. ``core_acknowledge`` then rises from a flop, and status and read data stay
   stable while it is up. A read of a SID address word or a counter takes four cycles more (see Remote registers),
   and a ``STATIC_CMD`` is acknowledged only when the cache reports it done.
#. The node sees the acknowledge through its own ``rsfp_sync``, takes the status and data, drops the request and
   sends the response.
#. The core sees the request low and drops the acknowledge, and the node raises no new request before it has seen
   the acknowledge low.

When the synchronized request falls during an access, which only a ring reset can cause, the core finishes the access
without acknowledging it (a write takes effect and a static command runs to done) and takes a new request only after
that.

The held buses need no synchronizer, because each is stable for at least two cycles of the receiving clock before the
synchronized control is used. Each path of the crossings has a ``set_max_delay`` of 1.0 ns, well inside those two
cycles. The second crossing carries ``cache_ready`` from ``core_clk`` into ``ring_clk``.

From the state sequence and the input register, a register access answers about eight ring cycles after the last word
of its request reaches the pins. The core's part (two synchronizer stages and three cycles of access, seven for a remote
read) takes under 10 ns, and the rest is the node's own synchronizer and states. A ``STATIC_CMD`` takes as long as the cache needs in
addition.

Register block
^^^^^^^^^^^^^^

The SID addresses are stored in ``tdata`` byte order, so the parser compares them without reordering. The SID address
words, the words of each static row copy, ``STATIC_IFACE`` and each counter load through ``rsfp_clock_gate`` groups of
32 flops, and the small registers use plain enables. A ``ROW`` with a row above 5 or an ``END`` with an invalid length
is acknowledged at once with status 0 and never reaches the cache.

Counter events are registered once and then added. Counter 15 (``INPUT_DISCARDS``) takes a second event bit, because
both inputs can discard in one cycle. ``AGED_OUT`` needs none, because an aging visit that removes both ways counts
them in two consecutive cycles, and the next visit waits for both. A clearing write wins over an event counted in
the same cycle.

Remote registers
^^^^^^^^^^^^^^^^

The SID address words and the event counters are not kept in the register file. ``rsfp_sid_table`` holds the
``NUM_SIDS`` x 4 address words, and four ``rsfp_event_counters`` groups hold the counters, each group taking the
events of one part of the block. The register file still decodes every address, keeps the ``SID_CTRL`` bits, and runs the
access, and it reaches these remote registers over a narrow bus.

The one register file used to hold all of them at x 60 to 140 um in the north band, beside the ring pins. Each
address flop had one load in the parser's compare and one in the 32-bit read multiplexer, and each counter flop one
in its incrementer and one in the multiplexer, so the multiplexer held both groups in the band's middle. They crossed
x = 115 um about 260 times, above the patch where the router's last markers lay (runs/base_route_04.rst,
runs/base_regs_01.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Group
     - Counters (masq adds)
     - Events from
   * - ``u_strip_counters``
     - 0, 2, 3
     - ``net_rx`` input slice, parser verdict
   * - ``u_cache_counters``
     - 1, 4 to 8, 13 (16)
     - ``svc_tx`` output slice, tag pipeline
   * - ``u_lookup_counters``
     - 9, 11, 12, 14, 15
     - restore lookup, with the strip input's discards as the second event of counter 15
   * - ``u_output_counters``
     - 10 (17, 18)
     - restore inserter

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Bits
     - Meaning
   * - ``register_write``
     - 1
     - the access writes in this cycle (its execute cycle)
   * - ``register_write_data``
     - 32
     - the access's write data, the same flops that load the static row copies
   * - ``sid_word_select``
     - ``NUM_SIDS`` x 4
     - one-hot ``SID_ADDR`` word of the access, registered at decode
   * - ``counter_select``
     - 16 (19 in masq)
     - one-hot ``COUNTER`` of the access, registered at decode, each group taking its own bits
   * - ``read_capture``
     - 1
     - execute cycle of a read of a remote register
   * - ``read_shift``
     - 1
     - one of the four cycles that follow it
   * - ``sid_read_byte``, ``counter_read_byte``
     - 8 each
     - low byte of the groups' read words, the counter groups ORed together

Writes keep their timing. A word loads, or a counter clears, at the end of the execute cycle, and an event in that
cycle is lost, as before. Every group has a 32-bit read word with its own clock gate. In the execute cycle of a read
of a remote register every group loads the word that its select names, or zero, at the edge at which a local read
registers its value, so a counter is read as it stood in that cycle however it counts afterwards. In each of the
next four cycles the groups shift their words down a byte and the register file shifts the OR of their low bytes
into the top of its read data. The acknowledge then rises four core cycles later than for a local read, which the
ring node does not see as a separate step. The read words are not reset, because every read loads them before they
are used.

The change costs 310 cells after synthesis: 162 flops (the five read words and the byte count), five clock gates
and the read words' shift selects. On the same
floorplan, both placed on three threads from the same flow and routed globally with CUGR at the flow's shares by
layer (``make congestion TRIAL_STAGE=8_detail_place TRIAL_ROUTER=cugr``), the trial of run base_sid_01 gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - in the register file
     - remote, read a byte a cycle
   * - cells after synthesis
     - 52,482
     - 52,792
   * - CUGR wire overflow
     - 485
     - 103
   * - M2 in the patch, median (cells over)
     - 88% (20.9%)
     - 73% (6.0%)
   * - M4 in the patch, median (cells over)
     - 87% (10.0%)
     - 78% (1.9%)
   * - north band nets crossing x = 60, 115, 175 um
     - 756, 1,366, 882
     - 813, 935, 847
   * - setup slack after detailed placement
     - +0.87 ps
     - +0.83 ps

No script holds the groups in place, and the placer did not put them beside their units. The address words went
west of the middle line (x 51 to 92 um), and the counter groups stayed in the upper half of the north band, each
compact, at x 96 to 112 um (strip), 113 to 119 um (output), 157 to 182 um (lookup) and 175 to 208 um (cache). The
output group's 32 flops straddle x = 115 um and are its largest register crossing there (17 nets). The register
file moved east to x 101 to 157 um, and static row copy 1 moved with it to x 114 to 145 um, lower in the band and
inside the patch, so more of bank 2's row write data now crosses the line (194 nets against 85).

Resets
------

Each reset is asynchronous at its pin and enters its own clock through ``rsfp_reset_sync``, which synchronizes
assertion and release with two flops that have no asynchronous clear. Every flop that needs a reset uses the
synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset, and synchronizing the
assertion as well keeps every flop of a pipeline entering reset on the same edge. In ``core_clk`` the logic takes a
copy of the reset one cycle after the synchronizer's output, while the two ``tready`` flops fall on the output itself,
so no input accepts a beat in a cycle in which the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum low time
     - Why it suffices
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The synchronizer and the delayed copy pass the reset three cycles late at both ends, so every flop sees at
       least seven cycles of synchronized reset, and one edge is enough to clear it. The core is then not ready until the 128-cycle clear
       walk after release has ended, over 12 ``ring_clk`` cycles, so the ring node sees it through its two-flop
       synchronizer on every reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - The node's synchronizer passes the reset at least three cycles long, and ``ring_request`` is low throughout.
       The core's two-flop synchronizer of the request takes 2 ns, which the 40 ns low time covers 20 times, so the
       core always sees the request fall and finishes an access in progress without acknowledging it.
   * - both
     - both of the above, low together for at least 8 ``core_clk`` cycles
     - As both alone. The input packet-open bits are cleared only while the core reset and the ring reset, each
       synchronized into ``core_clk`` in two cycles, are asserted together. Eight cycles of overlap at the pins leave
       at least five cycles in which both are seen.

A core reset clears the datapath, the registers, the counters and the cache, and ends any open output packet without
``tlast``. The inputs accept no beat before the clear walk has ended, and ``CONTROL`` resets to both inputs closed. An
input whose packet was open when the reset came then discards the tail of that packet even while it is closed, as the
interface note gives under Resets.

A ring reset clears the ring node only, and traffic and registers go on. The node keeps tracking runs on its input
during reset, because its synchronized reset ends two cycles after the pin rises, and discards whole every run that
starts while the synchronized reset is asserted, so no request that arrives in reset is carried out and no partial
frame leaves. A frame whose first word is on the pins while ``ring_rst_n`` is low, or at the first ``ring_clk`` edge
after it rises, is lost. One at the second edge is taken, or lost when the rise falls inside the synchronizer's setup
window at the first edge, so the master waits for its answer or a time-out before the next request. One at the third
edge or later is taken. A response being sent when the reset comes is cut short.

A planned core reset loses no packet when software closes the strip input first, waits until the service has returned
every packet, and then closes the restore input, as the interface note gives step by step. The restore input stays
open to the end because the packets still in the service need their cached headers, which the clear walk removes.

Floorplan
---------

The data flow sets the floorplan. The strip path runs west to east in the north band, the restore path east to west in
the south band, and the macro row lies between them. The data banks have their read data on the lower half of their
pin edge (``rd_out`` from 0 to 36.8 um) and their write data, address and clock on the upper half (``wd_in`` from 39.7
to 76.5 um, controls up to 83.7 um), so the row faces its writes to the strip band above and its reads to the restore
band below.

Outline
^^^^^^^

The starting utilization is the standard-cell area at the floorplan over the core area less the macro area, because
the final drop's 8% more logic then raises it from 50% to 54%. At 50% the core area is the macro area plus twice the
cell area, at a width of 1.6 times the height.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - macro area, 6 x (33.25 x 84) + 2 x (8.36 x 33.6)
     - 17,320 um2
   * - macro row, 6 x 33.25 + 8.36 (tag RAMs stacked)
     - 207.9 um
   * - row with three 5.18 um channels and a 4.32 um east strip
     - 227.7 um
   * - cell area that gives a 227.7 um wide core at 50% and 1.6:1
     - 7,547 um2
   * - core at that cell area
     - 227.7 x 142.3 um
   * - standard-cell area with scan flops, first placement
     - 9,421 um2
   * - core, derived and then snapped to rows and tracks
     - 240.62 x 151.20 um
   * - die, with a 2.16 um margin
     - 244.94 x 155.52 um
   * - utilization after detailed placement
     - 49.9%

With ``C`` the cell area, the core is ``sqrt(1.6 x (17,320 + 2C))`` wide and ``sqrt((17,320 + 2C) / 1.6)`` tall. The
channel and strip widths are those of the floorplan script, which stops and reports both widths when the derived core
is narrower than the row. At 7,547 um2 the 84 um row leaves 58.3 um of height for the two bands, about 29 um each, and
the bands hold every cell, since the channels hold none. The core edges are rounded up to the 2.16 um row grid and the
0.432 um column grid, which keep the macro pins on track, and the die adds a 2.16 um margin on every side. The first
placement (run base_place_01) measured 9,421 um2 of cells, counting every flop as its scan flop, which gives a core
240.6 um wide. That holds the 227.7 um row at 50% and 1.6:1 with 12.9 um to spare, which goes to the strip east of the
tag RAMs. The first full pass (run base_route_01) confirmed the channel width for pin escape, and found the two
bands over their horizontal routing capacity. Neither the logic nor the macros are resized to close that gap before
the figures are reported, as the run record does.

The outline is frozen at RTL freeze. The floorplan script still derives a core from each netlist and reports it in
``build/<revision>/reports/outline.txt``, but it builds the frozen core of 240.95 x 150.59 um before snapping (241.056
x 151.2 um, die 245.376 x 155.52 um, 38,160.9 um2, within the 38,200 um2 goal). The RTL changes for the bands'
routing took cells out, so a later netlist derives a smaller core (239.54 x 149.71 um at ``5922ca4``), which would
take band height and tracks away from the same buses; with the frozen core its starting utilization is below 50%
(48.5% at ``5922ca4``: 9,271 um2 of cells with scan flops over 19,128 um2). The floorplan check allows 45% up to
12 points over the build's own starting utilization, taken from its floorplan report: 62% for base at 50.0%, and
68.8% for masq, which starts at 56.75% in the base's outline with the current RTL (floorplan report of run
masq_route_05), over the 54% estimated above, since its drop adds 13.5% more cell area rather than 8%.

Macro row
^^^^^^^^^

From west to east the row holds B0 (MY), a channel, B1 (R0) and B2 (MY), a channel, B3 (R0) and B4 (MY), a channel, B5
(R0), and the two tag RAMs stacked in MY with their pins facing a narrow east strip. In R0 a bank has its pins on its
west edge, so each facing pair shares one channel and three channels serve six banks. The row is centred in the core
height, and the tag RAMs are centred on the row. The banks hold the beats in order from west to east, so beat 0, which
every restore reads first, has the shortest way to the west splice register.

The channels are for pin escape only. A hard placement blockage keeps standard cells and repair buffers out of them.
Their width of 5.18 um was checked at the first global route, with M4 stubs out of the pins and the buses carried on
M5 to M7 over the macros. In the channels M4 stays below 51% of its capacity in nine global-route cells of ten and M5
below 86% (run base_route_01). Read data from each bank joins the read chain in its channel and reaches the west
splice register in the read cycle, 650 to 750 ps from B5 at the slow corner (the estimate in Restore path, on the
typical-only macro view). Hold
delay on the macro inputs is placed at the launching end in the band, not in the channels.

Below the south mouth of the channel of B2 and B3 a second hard blockage keeps a funnel free of cells: the channel's
width and the macros' 1.08 um halo on each side (x 106.03 to 113.40 um), 4.32 um deep (y 30.24 to 34.56 um). The read
chain's middle link takes both banks' read data out of that mouth and passes the chain through, so its 256 AND-OR
cells and the buffers on its nets gathered under it, at 15.5 signal pins per um2 at y 30 to 34.56 um against
8.6 under the channel of B0 and B1 (run base_route_08). Every router marker of run base_route_08 lies within 0.9 um
of the mouth's walls and 4.1 um below it, and 41 of the 45 of run masq_route_04 lie within 4 um of the walls and
6.3 um below. The funnel lets the wires leaving the channel spread out on M2 to M4 before they reach their pins, and
takes 31.8 um2 of row, 0.17% of the area outside the macros. At legalization the chain's 512 link cells of the two
eastern channels get one site of padding on each side (``flow/detail_place.tcl``), which spreads them where they
still gather. The other two mouths had no marker in those runs and have no funnel.

The masq revision holds 13.5% more cell area in the same outline, and with the funnel and the padding its detailed
route still stood at 414 markers under that mouth (run masq_route_05), the global route's M2 at 283% of capacity at
worst there. Its global placement therefore also caps the cell density at 45% in the box x 96 to 124 um, y 20 to
34.56 um, the funnel's sides and the rows below it, and holds the restore FIFO entry registers that the placer put in
the box's rows out of it, spread in order over 20 um on each side (``mk/masq_place.mk``, ``flow/global_place.tcl``).
None of the FIFO entries' nets leaves the mouth, and they were 500 to 550 of the registers there. The cells under the
mouth fell from 50% to 20% of the area at detailed placement, and the global route's overflow from 798 to 621 (run
masq_route_07). The base keeps its placement without them, since its route ends clean.

The global route stage repairs under the barred-cell list, which it sets once after reading the tree's database,
since the list is a setting of the session and not of the database. After its last incremental route it runs up to
three rounds of setup repair and incremental routing while setup fails (``GRT_SETUP_ROUNDS``). That route can take a
repaired net far round a congested patch: in run base_route_15 it sent the strip input's data bit 40 through 90 ps of
wire to the capture slots and left the stage at -153.79 ps after a repair that had met setup, and one round brought it
to +1.09 ps.

The stage's repairs build their buffer trees on the global routes, so a net that CUGR took round a crowded patch
through the other band, or down a pin channel, got its buffers along the detour, and the incremental route then had to
follow them. On the databases of run base_route_15, 85 repeaters lay more than 10 um outside the box of the pins that
their trees serve (the first driver upstream and the sinks downstream that are not repeaters) after the tree, and 759
after the stage, 136 of them over 100 um. The base's sign-off miss in that run lay on such a chain (net6608 had its
driver and five sinks in the north band and two buffers 108 um away in the south one). Before the first route and
before each incremental route, the stage therefore moves every repeater more than 10 um out (``GRT_DETOUR_LIMIT``) to
the nearest point of that box, and the legalizer finds it a site there (``flow/detour_repeaters.tcl``). Clock-tree
cells, cells held with dont_touch and repeaters on a port's net stay. After the stage 55 are left in base and 79 in
masq, all beside boxes over the macro row. The base then met setup at sign-off (run base_route_16, +6.7 ps at SS). The
masq revision's miss, from ``net_rx_tvalid`` through the input skid's accept logic and the fanout tree of its load
enable (run masq_route_11, -31.7 ps), does not lie on such a chain.

The masq revision's routing adds a step that the base does not need (``mk/masq_route.mk``, run masq_route_08), and the
ECO stage has two steps that both revisions run (``mk/eco.mk``). The masq global route ends with up to two rounds of
slew repair and incremental routing while its closing report lists a pin over the slew limit
(``flow/global_route_masq.tcl``): in run masq_route_07 the stage's last incremental route, after its repairs, took
strip data bit 79 round by the south edge, 374 um for 130 um between its pins, and its own report showed 0.81 ns of
slew that nothing repaired. After the ECO stage's Vt repair, each macro clock buffer's Vt is swapped until its lead at
FF, on the extracted routed wires, lies within 33 to 47 ps (``flow/eco_lead.tcl``): routing had moved the tag RAMs'
leads from 39.7 to 44.2 ps at the tree to 50.4 to 55.0 ps. A second step puts a buffer halfway along the routed path
of each net still over the slew limit and routes the split nets while every other net keeps its wires
(``flow/eco_rebuffer.tcl``, ``flow/eco_rebuffer_route.tcl``). Its first trial route ended with 275 markers on the
split nets, since both nets of a pair had the old net's whole guides and the router restarted in the same session,
which keeps the stopped attempt's markers (run masq_route_08). Each net now gets guides on its own side of the old
wires and each restart runs in a new process. In run base_route_16 the step split net9434, a south-band BUFx3 driving
four north-band pins 7% over the limit through 177 um of wire, and its route ended with no marker after one restart.
The same step puts a slow buffer (BUFx2 in RVT) beside the pin of each endpoint whose hold slack at FF is still
under 5 ps after the Vt swaps and whose setup slack is at least 60 ps, on a net of its own from the buffer. Hold
paths that the swaps cannot slow are those whose cells are all in RVT already, such as a port's input buffer
driving one scan flop: builds of one commit gave sign-off +1.6 ps on this machine and -0.78 ps on two others on
the path from ``scan_in[3]``, whose input buffer drives 136 um of wire. The 5 ps stand above that spread of 2.4 ps
and the 0.5 ps between the ECO stage's worst hold slack (+1.08 ps) and sign-off's (+1.6 ps) in run base_route_16. In run base_route_17
the step buffered that path and two register-to-register paths.

The links of ``channel_stage[2]`` run about 59 um, from the channel of B4 and B5 to the middle channel. On the final
database of run base_route_10 their x1 drivers gave up to 0.324 ns of slew at the far pin at the slow corner, over the
0.32 ns limit, with 39 pins over 0.25 ns, while the x2 drivers in SLVT stayed under 0.2 ns. All 256 drivers of that
stage are therefore ``AO22x2_ASAP7_75t_SL`` from legalization on, one site wider each (37.3 um2 in all against
33.6), so that the router lays the larger pins from the start.

Bands
^^^^^

* North band, west to east: ``net_rx`` input, parser, header staging and rotator, transit register, ``svc_tx``
  output. The capture slots have beat ``b`` above bank ``b``, and the bank address and enable registers sit above
  each pin edge.
* South band, east to west: ``svc_rx`` input and restore lookup at the east end beside the tag RAMs, the packet FIFO
  along the band, and the splice and ``net_tx`` registers at the west end.
* North edge: ring node and reset synchronizers, with the registers below them in the north band.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 35

   * - Edge
     - Interface
     - Pins
     - Range
   * - west
     - ``net_rx`` (strip input)
     - 291
     - north band
   * - west
     - ``net_tx`` (restore output)
     - 291
     - south band
   * - east
     - ``svc_tx`` (strip output)
     - 297
     - north band
   * - east
     - ``svc_rx`` (restore input)
     - 297
     - south band
   * - north
     - ring, ``ring_node_id``
     - 70
     - whole edge
   * - north
     - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - 37
     - whole edge

The west and east pins are spread over the horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), and the north pins
over the vertical layers M5 and M7. Each band's pin range keeps 1 um clear of the row and of the core edge. With the
151.2 um core of the first placement and the row placed on the row grid, the south band is 32.4 um tall and the north
band 34.8 um, so the narrower pin range of 30.4 um still has 633 M4 tracks and 475 M6 tracks. An interface of 291 or
297 pins split between the two layers then takes about every fourth track, and pins stand at least two tracks apart.
Every port is registered beside its pin, so the pin ranges also fix where the port registers are placed. A buffer
stands between every port but the two clocks and its register or logic. The resize stage puts them in with
``buffer_ports`` before any repair, and every later stage reports the ports left without one. The masq revision reads
every pin location from the base database.

The data pins go up each band in byte order, byte 0 lowest as bit 0 is on the banks. Each band range is cut into 33
equal slots, one for each byte's eight bits and its ``tkeep`` bit, which alternate between M4 and M6, and the middle
one for the handshake, ``tlast`` and ``tuser``. The order took the trial global route at detailed placement from
97,021 to 91,132 of wire overflow (run base_lever2_01). Stage columns, each 256-bit stage placed with its bytes
stacked in the same order, were tried and are left out of the flow: the placer already runs each band's data across
the band about once, the rotators' shifts span up to three quarters of a beat in either order, and packed columns
pushed the logic that joins their flops away from them, so the overflow rose to 167,755 at best.

Layers
^^^^^^

Signals use M1 to M7, and the 256-bit buses cross over the macros on M5 to M7. M8 and M9 carry only power, and the
block's supply pins are on M9.

The detailed router lays signal wires on M2 to M7, and M1 holds only the cells' pins and rails. The global route gives
CUGR the layer range M1 to M7 with all of M1's capacity held back, because CUGR takes the lowest layer of its range
for pin access and lays no wire on it: given M2 to M7, it left M2 at 7% and charged the bands' horizontal wires to M4
and M6 alone, which made the bands look 1.1 to 1.3 times over their horizontal capacity in every trial up to run
base_groute_02. With M2 in use, the same post-tree database had 3,844 of wire overflow instead of 105,390, and the
bands' M2 and M4 run at about 80% and 75% median, over capacity only in their middle 120 um (run base_groute_03).

The global route holds back a share of each layer's tracks for the detailed router: half of M2 and 40% of M3, where
the cells' pins are reached, 30% of M4 and 15% of M5 to M7. The detailed router's markers of run base_route_02 lay
on M2 to M4, and a flat 0.3 left M5 to M7 with room. With these shares the long wires go up: at the global route stage
the wire overflow fell from 2,585 to 1,565, and the detailed router's markers to about half in every pass (run
base_route_03).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Mode func
     - Mode shift
     - Source and loads
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - north edge, every flop but the ring node and its synchronizers, all eight macros
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - north edge, ring node, asynchronous to ``core_clk``

In mode func ``scan_en`` is 0, and in mode shift it is 1 with both clocks at 100 MHz. Every clock gate is an ICG with
its test enable on ``scan_en``, so shift reaches every flop.

Constraints
^^^^^^^^^^^

Each mode has its own SDC. Setup is timed at the slow corner and hold at the slow and fast corners, with 5% derates
early and late on cells and nets and 10% on the two macro masters, whose Liberty view is typical only. The port
budgets are given in the integration notes. ``scan_en`` is held at 0 in func and at 1 in shift by case analysis.

The only exceptions are on the two crossings and the asynchronous reset inputs. Each of their paths has a
``set_max_delay`` of 1.0 ns that ignores clock latency, with its hold check removed, because the receiving side
samples it only through a two-flop synchronizer or after one. There is no clock group and no multicycle path.

Clock tree
^^^^^^^^^^

The tree is designed from the floorplan by ``flow/clock_tree.tcl``, which finds the macro row, its seven columns
(the stacked tag RAMs form one) and the two bands in the database. Standard cells can sit only in the bands and east
of the tag RAMs, so the trunk divides there: the root runs from the ``core_clk`` pin on the north edge to a split at
the row's mid-height east of the tag RAMs, and two feeds of equal length (about 170 um, two repeaters each) reach the
roots of the two band trunks. Each band trunk is a binary tree of three levels over that band's seven branches, one
at each macro column. A branch drives taps of at most six heads, and a head is either a clock gate or a buffer for
the free registers of one column and band. Below each head come mid buffers (at most eight leaves) and leaves (at
most 20 registers within 30 um), never across the row. A clock gate whose registers lie in several columns or bands
is copied once for each, with the same enable and test enable, so every gate sits at the head of its own group (82
gates, 248 groups). Every register thus sees the same 13 stages, so wire lengths and loads are all that sizing has
to even out.

The nets from the root to the branches carry a rule of twice the spacing on M4 to M7, at each layer's minimum width.
Twice the width is not drawable in the kit: its width tables allow only 0.024 or 0.120 um on M4 and M5 and 0.032 or
0.160 um on M6 and M7, and M4 to M7 take rectangles only, so a doubled trunk gave width and bend errors at every
turn (run ``base_route_07``: 255 of 394 router markers, all on trunk nets). Tree buffers are SLVT
``BUFx3`` to ``BUFx24`` and the gates SLVT ``ICGx1`` to ``ICGx8DC``. After legalization each level, top down, is sized
cell by cell for the mean arrival of its registers, within 45 ps of output slew at the slow corner. Wires are
estimated with M5's resistance (19 ohm/um against the platform's clock estimate of 51 ohm/um). ``ring_clk`` has its
own tree of leaves, mids, one head and a root at its pin.

The ten macro clock pins are taken off ``core_clk`` before the tree is built. Each gets a buffer of its own beside
it, fed from the ungated trunk net and sized so that its clock arrives 30 to 50 ps ahead of the mean arrival at the
registers that launch into it, at the fast corner, where the macros' 50 ps hold bites. The post-tree stage sizes
these buffers again after hold repair. Routing moves the leads: from the repaired tree to the extracted final
database of run base_route_10 they changed by -7.1 to +5.3 ps, and data bank 3 fell from 34.8 to 27.7 ps. So the tree
stages aim at 38 to 42 ps: a buffer whose best size leaves its lead outside that narrower window moves to another
feed, in the tree stage and once more after hold repair. The hold check at a macro input gains the lead, and the paths into the macros
lose the same amount of setup, which the read paths out of them gain back.

``scripts/clock_report.tcl`` (``make clock_report``) measures, one corner a session, the insertion delay and skew of
each clock over its registers, the spread of the port registers around the mean, clock pin slew (the slow session
also at the typical corner), the lead of every macro clock pin and the clock and hold buffer counts.
``CLOCK_ROUTE=cugr`` takes the parasitics from a CUGR global route instead of the placement. Run ``base_clock_01``
gives 30.7 ps of skew at the slow corner with placement parasitics and 38.0 ps on the CUGR route.

Scan
^^^^

There are 16 chains. Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``ring_clk`` flops, so no chain mixes
the two clocks. Every flop becomes the ASAP7 scan flop of the same drive and threshold voltage after the floorplan,
except the stages of the synchronizers, which stay plain and are on no chain. A register that has no scan equivalent
stops the flow there. The scan flop has only an inverted output, so the chains invert. It has no asynchronous reset
either, and the RTL uses none.

The chains are stitched by location after global placement, and their order is changed again once the clock tree is
built. The ``core_clk`` flops are sorted from west to east and
cut into 15 equal slices, and each slice runs down its west half and up its east half, so that every chain starts and
ends near its scan pins on the north edge. In the first placement (run base_place_01) chains 0 to 14 hold 1,002 to
1,005 flops each and chain 15 holds 247, of 15,319 scan flops in all, and 12 synchronizer stages stay plain. At 10 ns
a shift cycle, one load of the longest chain takes about 10 us.

After the tree, each chain keeps its flops and its ports, and its flops are grouped by the clock leaf that drives them.
The groups follow the same serpentine by their centres, and each group's flops run in the same direction, so that
consecutive flops share a leaf and only the hops between groups can see clock skew. ``scripts/scan_shift`` shifts a
random sequence through every chain of a database's netlist in Icarus and checks each chain's length, polarity and
clock.

Power grid
----------

The grid is built from the layers below, with the block's supply pins on the M9 straps. The M1 and M2 rails follow the
cell rows, and the M5 to M7 straps are the local mesh shared with signal routing. The macros have their supply pins on
M4 bars across their whole height, and the M5 straps of the core grid cross them and connect to them. M6 runs every
5.4 um over the macro row, where the macros draw their current, and only twice across each band, whose horizontal
tracks are the scarcest in the block. M8 carries no signals, so it is as dense as M7. The via arrays from M6 to M7 and
from M8 to M9 have an explicit cut pitch, because the default arrays break the cut spacing rules.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the cell rows
   * - M5
     - 0.12 um
     - 5.4 um, and one more pair down the middle of the tag RAMs
     - local mesh, and connection to the macro pins on M4
   * - M6
     - 0.288 um
     - 5.4 um over the macro row, two pairs in each band at a quarter and three quarters of its height
     - local mesh
   * - M7
     - 0.544 um
     - 10.8 um
     - local mesh
   * - M8
     - 1.6 um
     - 10.8 um
     - straps
   * - M9
     - 1.6 um
     - 21.6 um
     - straps, supply pins

The macro grid's halo of 0.54 um is kept below the 1.08 um by which the tap stage cuts the rows around the macros. A
halo of 1.08 um puts its edge on the outer rail of the last row below the macro row, and pdngen then leaves that rail
without an M2 to M5 via under the first three banks (run base_pdn_01). The pdn stage stops when any point of a rail
lies more than one M5 pitch from an M2 to M5 via.

Budget and loads
^^^^^^^^^^^^^^^^

Static IR drop must stay within 3% per rail, and with no hierarchy the whole 3% belongs to this level. The drop is
judged at the typical corner (0.70 V), where 3% is 21 mV on VDD and 21 mV on VSS. We size the grid for about half of
that on the first pass's cells and workload, because the placement, the clock tree and the hold buffers will change
before sign-off, and the masq revision adds about 8% of logic on the same grid.

The loads are those of the workload in run base_route_01. Each macro draws its Liberty power on the workload plus the
specification's 5 mW for a data bank or 1.5 mW for a tag RAM.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Count
     - Power
     - Current at 0.70 V
   * - data bank (fakeram7_256x256)
     - 6
     - 7.85 mW each
     - 11.2 mA each
   * - tag RAM (fakeregfile_128x64)
     - 2
     - 7.0 mW each
     - 10.0 mA each
   * - macros in all
     - 8
     - 61.1 mW
     - 87 mA
   * - standard cells
     - 
     - 19.8 mW
     - 28.3 mA

The standard cells sit on about 17,200 um2 of rows, a mean of 1.6 uA/um2. The densest 10.8 um square of the first
full pass draws 5.3 uA/um2 and the densest 21.6 um square 3.4 uA/um2, and these peaks size the straps. A data bank
draws 4.0 uA/um2 over its area and a tag RAM 36 uA/um2, nine times as much.

Strap pitches
^^^^^^^^^^^^^

A strap fed at both ends, a distance P apart, and loaded evenly over a width s drops ``J s r P^2 / 8`` at its middle,
where J is the current density and r the strap's resistance per micron. The via that feeds it carries ``J s P``. The
resistances are the kit's, as the sign-off analysis takes them.

.. list-table::
   :header-rows: 1

   * - Element
     - Resistance
   * - M1 and M2 rail pair, 18 nm each
     - 28 ohm/um
   * - M2 to M5 via stack (3, 2 and 2 cuts)
     - 20 ohm
   * - M5 strap, 0.12 um
     - 3.9 ohm/um
   * - M5 to M6 crossing (two bar cuts)
     - 5.9 ohm
   * - M6 strap, 0.288 um
     - 1.3 ohm/um
   * - M7 strap, 0.544 um
     - 0.74 ohm/um
   * - M8 strap, 1.6 um
     - 0.25 ohm/um
   * - via arrays from M6 to M9
     - under 0.3 ohm each

In a band, at its peak density, the grid of the table above gives these drops.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed every
     - Drop
   * - rail between M2 to M5 vias
     - 5.4 um
     - 0.3 mV
   * - M2 to M5 via stack
     - 
     - 0.3 mV
   * - M5 between M6 pairs
     - 17.4 um (north band), 16.2 um (south band)
     - 4.2 mV
   * - M5 to M6 crossings
     - 
     - 2.9 mV
   * - M6 between M7 straps
     - 10.8 um
     - 1.8 mV
   * - M7 between M8 straps, M8 between M9 straps
     - 10.8 um, 21.6 um
     - 0.9 mV
   * - via arrays above M6
     - 
     - 0.3 mV
   * - total
     - 
     - 10.8 mV

The M5 run between M6 pairs and its crossings take most of it, so M5 stays at 5.4 um. At 10.8 um those two lines
double and the total reaches 19 mV. With the two M6 pairs at a quarter and three quarters of the band's height, the
run from the core edge to the first pair is fed from one end over a quarter of the height, which drops as much as a
run fed from both ends over half of it. One pair a band would leave about 15 mV, and a third pair would save about
4 mV for 13 more M6 tracks a band.

Over the macro row M6 stays at 5.4 um. A data bank lies under six M5 straps of each net and sixteen M6 pairs, so each
of its 96 crossings carries 0.12 mA and the M5 level drops about 1 mV. A tag RAM is only 8.4 um wide. Under the two
M5 pairs of the 5.4 um mesh each of its 12 crossings carries 0.83 mA, and its M5 straps and crossings drop about 7 mV.
The pair down its middle makes 18 crossings and about 4.7 mV. With M6 at 10.8 um over the row the same level would
drop about 12 mV. M8 at 10.8 um rather than 21.6 um cuts the M7 and M8 levels by about 1.7 mV.

The analysis of this grid on the first pass's cells, with their workload power and the M9 pins as sources, gives
8.2 mV on VDD and 7.5 mV on VSS, against 11.6 mV and 166 mV for the first pass's grid (run base_pdn_01). The grid takes
26 of the 506 M6 tracks of the south band and 26 of the 544 of the north band, where it took 80 and 79. The drop is
judged by sign-off's IR analysis on the routed database.
