Recanati-SFP interface
======================

Recanati-SFP is the SRv6 service-function proxy of one network port. Packets from the network arrive on ``net_rx``
with an outer IPv6 header and a Segment Routing Header (SRH). When the outer destination is one of the local proxy
SIDs, the block removes the outer header and SRH and sends the inner packet to a service on ``svc_tx``. Packets that
come back from the service on ``svc_rx`` get an outer header again from the header cache and leave on ``net_tx``.
Registers are reached over a 32-bit register ring in its own clock.

This note gives what is seen at the ports and in the registers, with every rule that a testbench needs. The
pipeline inside is described in the plan.

Ports
-----

Every port except the two ``tready`` inputs is registered inside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Datapath clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - in
     - 1
     - 
     - Register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Datapath reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring node reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - Scan chains; chain 15 is clocked by ``ring_clk``, chains 0 to 14 by ``core_clk``
   * - ``net_rx_*``
     - in
     - 
     - core
     - Strip input: ``tvalid``, ``tready`` (out), ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``
   * - ``svc_tx_*``
     - out
     - 
     - core
     - Strip output: ``tvalid``, ``tready`` (in), ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``, ``tuser[5:0]``
   * - ``svc_rx_*``
     - in
     - 
     - core
     - Restore input: ``tvalid``, ``tready`` (out), ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``, ``tuser[5:0]``
   * - ``net_tx_*``
     - out
     - 
     - core
     - Restore output: ``tvalid``, ``tready`` (in), ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring
     - Ring input from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring
     - Ring output to the next node
   * - ``ring_node_id``
     - in
     - 4
     - ring
     - Node address strap, stable while ``ring_rst_n`` is deasserted

Streams
-------

All four streams follow AXI4-Stream. A beat moves in a cycle in which ``tvalid`` and ``tready`` are both 1. Byte
``i`` of a beat is ``tdata[8*i+7:8*i]``, and bytes are in network order, so byte 0 of a packet is the first byte on
the wire. Every beat but the last of a packet has ``tkeep`` all ones. The last beat has ``tlast`` set and a
``tkeep`` of ones from bit 0 up, with at least one byte. The outputs keep these rules, hold ``tdata``, ``tkeep``,
``tlast`` and ``tuser`` stable while ``tvalid`` is 1 and ``tready`` is 0, and never lower ``tvalid`` before the
handshake. ``tuser`` is the service interface ID (0 to 63) and is the same on every beat of a packet. A byte that a
rule, the flow hash or a length field reads past the end of a packet is taken as 0, whatever ``tdata`` holds where
``tkeep`` is 0.

A packet on ``net_rx`` starts with its outer IPv6 header. There is no layer 2 header on any stream.

Strip path
----------

Matching
^^^^^^^^

The outer destination address (bytes 24 to 39) is compared with every valid SID of the SID table. The lowest index
that matches wins. The packet is then checked in this order, and the first rule that fails decides its outcome.

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome when it fails
   * - IP version (byte 0, bits 7:4) is 6
     - dropped, ``STRIP_MALFORMED``
   * - destination matches a valid SID
     - dropped, ``STRIP_NO_MATCH``
   * - next header (byte 6) is 43 and routing type (byte 42) is 4
     - dropped, ``STRIP_MALFORMED``
   * - Last Entry (byte 44) is at most 7
     - dropped, ``STRIP_MALFORMED``
   * - Hdr Ext Len (byte 41) is at least 2 x (Last Entry + 1) and at most 18
     - dropped, ``STRIP_MALFORMED``
   * - Segments Left (byte 43) is between 1 and Last Entry + 1
     - dropped, ``STRIP_MALFORMED``
   * - SRH next header (byte 40) is 4 or 41
     - dropped, ``STRIP_MALFORMED``
   * - the packet is longer than the header length
     - dropped, ``STRIP_MALFORMED``

The header length is ``HL = 40 + 8 x (Hdr Ext Len + 1)`` bytes, from 64 to 192. SRH TLVs after the segment list are
allowed and belong to the header. A dropped packet produces nothing on ``svc_tx`` and is never learned.

Output
^^^^^^

A packet that passes is sent on ``svc_tx`` as its bytes from ``HL`` to the end, starting at byte 0 of the first
beat, with ``tuser`` set to the interface of the matching SID. Nothing else of the packet is changed.

Learning
^^^^^^^^

A packet whose SID is dynamic is also learned. Its header, bytes 0 to ``HL - 1``, is stored in the header cache with
two changes: Segments Left is decremented, and the destination address is replaced by Segment List[SL - 1], the
segment at byte ``48 + 16 x (SL - 1)``, where SL is the received Segments Left. The key is the SID's interface and
the flow hash of the inner packet (see Flow hash). A learn does one of the following:

* a dynamic entry of the set holds the key and no static entry does: the header is written in place
  (``LEARN_UPDATE``);
* otherwise it is written into a free way, or, with both ways valid, into the least recently used way
  (``LEARN_NEW``);
* both ways of the set are pinned or reserved, or the key equals the key of a pinned way (a flow of interface ``i``
  whose hash is ``i``): dropped (``LEARN_DROP_PINNED``);
* its write meets a restore read of a bank that it needs in the same cycle: dropped whole (``LEARN_DROP_BANK``);
* the chosen way is held by a restore still reading it, or the set's tag was written by another operation between
  the learn's tag read and its write: dropped (``LEARN_DROP_HELD``).

A learn that is dropped leaves the cache as it was. A packet of a static SID is stripped and never learned.

Restore path
------------

Lookup
^^^^^^

A packet on ``svc_rx`` is looked up with the key of its ``tuser`` interface. When the interface's bit in
``STATIC_IFACE`` is 1, the key is the static key of that interface, in set ``tuser``. Otherwise the key is the
interface and the flow hash of the packet, in the set given by the hash. A valid entry of the set whose key matches
is a hit. A static lookup matches only static entries and a dynamic lookup only dynamic entries, so a flow whose
hash equals its interface number never gets the interface's static header. A miss drops the packet
(``RESTORE_MISS``). The inner packet must be IPv4 or IPv6 (byte 0, bits 7:4, is 4 or 6), or it is dropped
(``RESTORE_MALFORMED``) whether or not it would hit.

Output
^^^^^^

A hit sends the cached header, ``HL`` bytes, followed by every byte of the received packet, on ``net_tx``. The header
is sent exactly as cached, except the outer payload length (bytes 4 and 5, big-endian), which becomes
``HL - 40 + L``. ``L`` is the inner packet's own length: the total length field (bytes 2 and 3) for IPv4, and the
payload length field (bytes 4 and 5) plus 40 for IPv6. ``L`` is taken from the inner header and not from the number
of bytes received. The sum is kept to its low 16 bits. A restore hit that is sent marks its way as the most recently
used of the set, and a malformed packet leaves the LRU bit as it was.

Header cache
------------

The cache has 128 sets of two ways. A dynamic entry holds a learned header and its key. A static entry holds a header
written over the ring, is pinned, and is never a victim and never ages out.

Flow hash
^^^^^^^^^

The hash is computed over bytes 0 to 47 of the inner packet, which is the first two beats on ``svc_rx`` and the first
two beats sent on ``svc_tx``. Only some bytes take part, by the IP version in byte 0, bits 7:4:

.. list-table::
   :header-rows: 1

   * - Version
     - Bytes used
     - Fields
   * - 6
     - 6, 8 to 43
     - next header, source and destination addresses, first four bytes after the header (ports)
   * - 4
     - 9, 12 to 23
     - protocol, source and destination addresses, first four bytes after a 20-byte header (ports)
   * - other
     - 0 to 11
     - first twelve bytes

Unused bytes are taken as 0. With ``f[i]`` the resulting bytes, the words are
``W[k] = {f[4k+3], f[4k+2], f[4k+1], f[4k]}`` for k = 0 to 11, and the hash is
``H = W[0] ^ rotl(W[1], 7) ^ rotl(W[2], 14) ^ ... ^ rotl(W[k], 7k mod 32) ^ ... ^ rotl(W[11], 13)``, where ``rotl``
rotates a 32-bit word left. The set is ``H[6:0]`` and the key is ``{interface, H[31:7]}``. The static key of
interface ``i`` is ``{i, 0}`` in set ``i``. Hop limit, TTL, checksums, lengths and ECN never take part, so every
packet of a flow has the same key in both directions.

Replacement and aging
^^^^^^^^^^^^^^^^^^^^^

Each set has one LRU bit, which names the way to replace. A learn write makes its way the most recently used, and so
does a restore hit that is sent (see Restore path). A learn that misses takes an invalid way that is not reserved
(way 0 first), else the LRU way, never a pinned or reserved way. When the LRU bit names a pinned or reserved way, the
learn takes the other way if that way holds a dynamic entry.

Aging visits the sets in turn, one set every ``AGE_INTERVAL`` cycles (every 2 cycles at ``AGE_INTERVAL`` 1, since a
visit writes back in the cycle after its read) when the tag memories are otherwise idle, and is off while
``AGE_INTERVAL`` is 0. A visit adds one to the age of each valid dynamic entry of the set, and
invalidates an entry whose age was already 15 (``AGED_OUT``). A learn writes age 0. A restore hit does not change the
age. An entry that is not learned again is therefore removed between 15 and 16 full passes after its last learn.

Static entries
^^^^^^^^^^^^^^

A static header of interface ``i`` is written into set ``i``, way ``w``, by this sequence of ``STATIC_CMD`` writes:

#. ``BEGIN``: the way is marked reserved. A reserved way never hits, is never a victim and is never aged.
#. ``ROW`` for each row ``r`` from 0 to ``ceil(HL / 32) - 1``: the 256 bits of ``STATIC_ROW`` are written as beat
   ``r`` of the entry. Software loads ``STATIC_ROW`` before each ``ROW``.
#. ``END`` with ``HL``: the way becomes a valid pinned entry with the static key of ``i``. In the same cycle, the
   other way of the set is freed (valid 0, pinned 0) if it holds a valid pinned entry of interface ``i``.

To replace a static header under traffic, software writes the new header into the way that does not hold the current
one. Until ``END`` every packet of the interface gets the old header, and from ``END`` on the new one, never a mix.
``REMOVE`` makes the way free. The commands of a sequence must use the same interface and way. The block carries
out each command as written and does not check the sequence, so a ``BEGIN`` on the way that holds the interface's
current entry makes the interface miss until ``END``. A ``ROW`` with a row above 5, and an ``END`` whose ``HL`` is not
a multiple of 8 from 40 to 192, are ignored and answered with status 0.

Each ``STATIC_CMD`` write is acknowledged on the ring only when it has been carried out. ``BEGIN``, ``END`` and
``REMOVE`` write only the tag and wait for nothing but a free tag write cycle. ``ROW`` waits while a restore that hit
the way before the ``BEGIN`` still reads it, and for a cycle in which its bank is neither read by a restore nor
written by a learn. These waits end within the packet time of the restores already looked up, and a static write is
never dropped. Learns whose tag read of the set came before a ``BEGIN``, ``END`` or ``REMOVE`` write are dropped
(``LEARN_DROP_HELD``).

A core reset clears every entry, static ones too. Static entries must be written again after it.

Register ring
-------------

Frames
^^^^^^

A frame is two 32-bit words on consecutive ``ring_clk`` cycles with ``ring_in_valid`` set, followed by at least one
cycle with ``ring_in_valid`` clear. The first word is the header and the second the data.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31
     - response (0 request, 1 response)
   * - 30
     - write (1 write, 0 read)
   * - 29:28
     - status in a response (0 done, 1 core in reset, 2 unmapped address); 0 in a request
   * - 27:24
     - node
   * - 23:12
     - 0
   * - 11:0
     - register word address

Every frame that is a response, or is a request for another node, is sent on ``ring_out`` unchanged, two cycles after
it arrived, or later when it waits behind a response that this node inserts. A request whose node matches
``ring_node_id`` is taken off the ring and carried out. Its response is then sent on ``ring_out`` as a two-word frame
with the same header, bit 31 set and the status filled in, and with the read data (reads) or the written data (writes)
as its second word. A response frame needs at least one free cycle before it, and forwarded frames wait behind it. The
master keeps at most one request outstanding on the ring, so a request to this node that arrives before the previous
one is answered is discarded without a response. Runs of ``ring_in_valid`` other than two words long are forwarded
unchanged when they are not addressed to this node, and are discarded otherwise.

While the datapath is in reset or clearing the cache, every access is answered at once with status 1 and has no
effect. An access that meets the start of a core reset may have taken effect or not, and is answered with status 1.
A read answered with status 1 returns read data 0.

Registers
^^^^^^^^^

Registers are 32 bits wide at word addresses. Reset values apply after every core reset. Reads of unused bits return
0. Unmapped addresses return status 2 and read data 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - 
     - [7:0] NUM_SIDS, [15:8] revision (0 base, 1 masquerading)
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [0] strip input open, [1] restore input open
   * - 0x002
     - ``STATUS``
     - RO
     - 
     - [0] strip idle, [1] restore idle
   * - 0x003
     - ``AGE_INTERVAL``
     - RW
     - 0
     - [23:0] cycles between aging visits, 0 for off
   * - 0x008, 0x009
     - ``STATIC_IFACE``
     - RW
     - 0
     - bit ``i`` of 0x008 is interface ``i``, bit ``i`` of 0x009 is interface ``32 + i``
   * - 0x010 + 8s + w
     - ``SID_ADDR``
     - RW
     - 0
     - SID ``s`` (0 to NUM_SIDS - 1), word ``w`` (0 to 3) holds address bytes ``4w`` to ``4w + 3``, byte ``4w`` in
       bits 31:24
   * - 0x014 + 8s
     - ``SID_CTRL``
     - RW
     - 0
     - [0] valid, [1] static, [2] masquerading (masq revision, see Masquerading revision), [13:8] service
       interface
   * - 0x0A0 + w
     - ``STATIC_ROW``
     - RW
     - 0
     - word ``w`` (0 to 7) is beat bits ``32w + 31`` to ``32w``, so byte ``4w`` of the row is in bits 7:0
   * - 0x0A8
     - ``STATIC_CMD``
     - WO
     - 
     - [31:30] command (0 ``BEGIN``, 1 ``ROW``, 2 ``END``, 3 ``REMOVE``), [29:24] interface, [20] way, [18:16] row,
       [7:0] ``HL`` in bytes (``END``; 40 to 192, a multiple of 8); reads return 0
   * - 0x0C0 + n
     - ``COUNTER``
     - RO, write clears
     - 0
     - event counter ``n`` (0 to 15, and 0 to 18 in the masq revision), 32 bits, wraps

Writes to ``INFO`` and ``STATUS`` are ignored and answered with status 0. ``CONTROL`` bits close an input at a
packet boundary: the input finishes the packet it has started and then holds ``tready`` at 0. ``STATUS`` bit 0 is 1
when the strip input is closed at a packet boundary and no beat of the strip path is inside the block or on
``svc_tx``. Bit 1 is the same for the restore path.

Counters
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - n
     - Name
     - Counts
   * - 0
     - ``STRIP_RX_PACKETS``
     - packets received on ``net_rx``, at their last beat
   * - 1
     - ``STRIP_TX_PACKETS``
     - packets sent on ``svc_tx``
   * - 2
     - ``STRIP_NO_MATCH``
     - packets dropped with no matching SID
   * - 3
     - ``STRIP_MALFORMED``
     - packets dropped by a header rule
   * - 4
     - ``LEARN_NEW``
     - learns written into a free or victim way
   * - 5
     - ``LEARN_UPDATE``
     - learns written in place
   * - 6
     - ``LEARN_DROP_BANK``
     - learns dropped on a bank conflict
   * - 7
     - ``LEARN_DROP_HELD``
     - learns dropped on a held way or a set written in between
   * - 8
     - ``LEARN_DROP_PINNED``
     - learns dropped with no way that may be replaced or with the key of a static entry
   * - 9
     - ``RESTORE_RX_PACKETS``
     - packets received on ``svc_rx``, at their last beat
   * - 10
     - ``RESTORE_TX_PACKETS``
     - packets sent on ``net_tx``
   * - 11
     - ``RESTORE_MISS``
     - packets dropped on a miss
   * - 12
     - ``RESTORE_MALFORMED``
     - packets dropped that are not IPv4 or IPv6
   * - 13
     - ``AGED_OUT``
     - dynamic entries removed by aging
   * - 14
     - ``RESTORE_STATIC``
     - packets restored from a static entry
   * - 15
     - ``INPUT_DISCARDS``
     - packet tails discarded on either input after a core reset

A read returns the counter's value in one cycle between the request and its response. An event in the cycle of a
clearing write is lost. Every other event is counted exactly once.

Resets
------

Both resets are asynchronous at the pins and are taken in through a synchronizer in their own clock, for assertion
and release alike. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Outcome
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - Datapath registers, counters and the cache are cleared. Open output packets end without ``tlast``. Both
       ``tready`` outputs stay 0 until the cache has been cleared (128 cycles after release), and then until the
       inputs have been opened again in ``CONTROL``, except to discard the tail of an open packet (below). The ring
       node answers every access with status 1 meanwhile.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The ring node is cleared and ``ring_out_valid`` is 0. An access in progress in the datapath is finished
       without a response. Traffic and registers are unaffected. A frame whose first word is on the pins while
       ``ring_rst_n`` is low, or at the first ``ring_clk`` edge after it rises, is lost. One at the second edge is
       taken, or lost when the rise falls inside the synchronizer's setup window at the first edge, so the master
       waits for its answer or a time-out before the next request. One at the third edge or later is taken.
   * - both
     - both of the above
     - As both, and the input packet state below is cleared too.

Each input remembers whether a packet is open, that is, whether its last beat accepted had ``tlast`` clear. A core
reset alone keeps this state. After the reset, an input whose packet was open discards beats up to and including the
next ``tlast`` (``INPUT_DISCARDS``, and not in the input's packet counter), and an input whose packet was closed takes
its next beat as the start of a packet. The discard starts as soon as the cache has been cleared, whether or not the
input has been opened again in ``CONTROL``. Only a reset of both domains at once, with both resets low together for at
least 8 ``core_clk`` cycles, clears the state, so the first beat after such a reset starts a packet.

A planned core reset loses no packet when software first closes the strip input, waits for ``STATUS`` bit 0, waits
until the service has returned every packet, closes the restore input, waits for ``STATUS`` bit 1, and only then
asserts ``core_rst_n``.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - strip latency, first beat accepted on ``net_rx`` to first beat valid on ``svc_tx``, without contention and
       with the packet's beats arriving back to back
     - at most 11 cycles
   * - restore latency, first beat accepted on ``svc_rx`` to first beat valid on ``net_tx``, without contention and
       with the packet's beats arriving back to back
     - at most 11 cycles
   * - strip input rate, packets of 64 bytes or more, ``svc_tx_tready`` at 1
     - one beat per cycle, back to back
   * - restore output rate, hits, ``net_tx_tready`` at 1
     - one beat per cycle, back to back

``svc_rx_tready`` is 0 in a cycle only when the restore path is closed, in reset or clearing the cache, when
``net_tx_tready`` has held the output, or while the path sends header beats ahead of a packet.

Masquerading revision
---------------------

The masq revision (``INFO`` revision 1) adds a third kind of SID, masquerading, beside static and dynamic. A packet
for a masquerading SID keeps its outer header and SRH. The strip path sends it to the service whole, with Segment
List[0] as its destination, and the restore path puts the active segment back into the destination when the packet
returns. The header cache takes no part. Everything above holds unchanged for static and dynamic SIDs in both
revisions, and the base revision behaves exactly as written above.

Binding
^^^^^^^

``SID_CTRL`` bit 2 makes a SID masquerading, whatever its static bit holds. Matching is unchanged. The lowest valid
SID whose address matches the destination wins, and its kind decides how the packet is handled.

An interface is masquerading while at least one valid masquerading SID has it as its service interface. Every packet
that returns on a masquerading interface takes the masquerading return below, and its bit in ``STATIC_IFACE`` is
ignored. A static header written for that interface stays in the cache but is not used. Masquerading SIDs should
therefore have service interfaces of their own. A packet of a dynamic or static SID that comes back on a masquerading
interface has no SRH and is dropped by the return rules.

Each packet is classified once, on the strip path by its match and on the restore path by ``tuser`` of its first
beat. A ``SID_CTRL`` or ``STATIC_IFACE`` write applies to every packet whose first beat is accepted after the write
has been acknowledged. A packet whose first beat was accepted before that is handled whole under either the old or
the new binding.

Strip
^^^^^

A packet whose matching SID is masquerading is checked with the strip rules under Matching, in their order and with
their counters. A packet that passes is sent on ``svc_tx`` whole, from byte 0, with ``tuser`` set to the SID's
interface and with two changes:

* Segments Left (byte 43) is decremented.
* The destination (bytes 24 to 39) is replaced by Segment List[0] (bytes 48 to 63).

Nothing else is changed, so the SRH with its TLVs, the payload length and the hop limit leave as received. The packet
is never learned and makes no access to the header cache.

Restore
^^^^^^^

A packet on ``svc_rx`` whose ``tuser`` is a masquerading interface is checked with these return rules. No rule looks
at the destination.

.. list-table::
   :header-rows: 1

   * - Return rule
     - Outcome when it fails
   * - IP version (byte 0, bits 7:4) is 6
     - dropped, ``RESTORE_MASQ_MALFORMED``
   * - next header (byte 6) is 43 and routing type (byte 42) is 4
     - dropped, ``RESTORE_MASQ_MALFORMED``
   * - Last Entry (byte 44) is at most 7
     - dropped, ``RESTORE_MASQ_MALFORMED``
   * - Hdr Ext Len (byte 41) is at least 2 x (Last Entry + 1) and at most 18
     - dropped, ``RESTORE_MASQ_MALFORMED``
   * - Segments Left (byte 43) is at most Last Entry
     - dropped, ``RESTORE_MASQ_MALFORMED``
   * - SRH next header (byte 40) is 4 or 41
     - dropped, ``RESTORE_MASQ_MALFORMED``
   * - the packet is longer than the header length ``HL``
     - dropped, ``RESTORE_MASQ_MALFORMED``

A packet that passes is sent on ``net_tx`` whole, with its destination replaced by Segment List[SL], the 16 bytes
from byte ``48 + 16 x SL``, where SL is the Segments Left of the returning packet. Nothing else is changed, and
Segments Left and the payload length stay as received. There is no lookup and no header is prepended, so a
masquerading packet never holds ``svc_rx_tready`` at 0 itself.

.. list-table::
   :header-rows: 1

   * - SL
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Segment List[SL], bytes
     - 48 to 63
     - 64 to 79
     - 80 to 95
     - 96 to 111
     - 112 to 127
     - 128 to 143
     - 144 to 159
     - 160 to 175
   * - beat, first byte in it
     - 1, 16
     - 2, 0
     - 2, 16
     - 3, 0
     - 3, 16
     - 4, 0
     - 4, 16
     - 5, 0

The segment never crosses a beat boundary. The rules keep it inside the header, so its beat is never later than
the beat that holds byte ``HL``.

Error cases
^^^^^^^^^^^

Every case is counted exactly once, in the counter given.

.. list-table::
   :header-rows: 1

   * - Case
     - Strip, masquerading SID
     - Return, masquerading interface
   * - Segments Left 0
     - ``STRIP_MALFORMED``
     - sent, destination Segment List[0]
   * - Segments Left equal to Last Entry + 1
     - sent, Segments Left becomes Last Entry
     - ``RESTORE_MASQ_MALFORMED``
   * - Segments Left above Last Entry + 1
     - ``STRIP_MALFORMED``
     - ``RESTORE_MASQ_MALFORMED``
   * - Hdr Ext Len below 2 x (Last Entry + 1) or above 18, Last Entry above 7
     - ``STRIP_MALFORMED``
     - ``RESTORE_MASQ_MALFORMED``
   * - next header other than 43 (an extension header before the SRH, or no SRH), routing type other than 4
     - ``STRIP_MALFORMED``
     - ``RESTORE_MASQ_MALFORMED``
   * - SRH next header other than 4 or 41
     - ``STRIP_MALFORMED``
     - ``RESTORE_MASQ_MALFORMED``
   * - IP version other than 6
     - ``STRIP_MALFORMED``
     - ``RESTORE_MASQ_MALFORMED``
   * - packet of 40 bytes or more that is not longer than ``HL``, such as one that ends in beat 1
     - ``STRIP_MALFORMED``
     - ``RESTORE_MASQ_MALFORMED``
   * - packet shorter than 40 bytes, which holds only part of the destination (every one-beat packet)
     - ``STRIP_MALFORMED`` when the version is not 6 or the destination matches a valid SID, else
       ``STRIP_NO_MATCH``
     - ``RESTORE_MASQ_MALFORMED``
   * - inner packet returned on a masquerading interface (a packet of a dynamic or static SID)
     - 
     - ``RESTORE_MASQ_MALFORMED``
   * - masquerading SID with its static bit set
     - masquerading
     - 
   * - ``STATIC_IFACE`` bit set for a masquerading interface
     - 
     - masquerading, the bit is ignored and ``RESTORE_STATIC`` does not count

A masquerading packet counts in ``STRIP_RX_PACKETS`` and, when sent, in ``STRIP_TX_PACKETS`` and ``STRIP_MASQ``. A
returning one counts in ``RESTORE_RX_PACKETS`` and, when sent, in ``RESTORE_TX_PACKETS`` and ``RESTORE_MASQ``. A
dropped return counts only in ``RESTORE_MASQ_MALFORMED``, never in ``RESTORE_MALFORMED`` or ``RESTORE_MISS``.
``STRIP_MASQ`` counts a packet in the same cycle as ``STRIP_TX_PACKETS`` does, and ``RESTORE_MASQ`` in the same cycle
as ``RESTORE_TX_PACKETS``.

Registers and counters
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - masq revision
     - base revision
   * - 0x000
     - ``INFO``
     - [15:8] reads 1
     - [15:8] reads 0
   * - 0x014 + 8s
     - ``SID_CTRL``
     - [2] masquerading, RW, reset 0, read back as written
     - [2] ignored on write and read as 0, the write answered with status 0
   * - 0x0D0 to 0x0D2
     - ``COUNTER`` 16 to 18
     - RO, write clears, reset 0, 32 bits, wraps, as the other counters
     - unmapped, status 2 and read data 0

.. list-table::
   :header-rows: 1

   * - n
     - Name
     - Counts
   * - 16
     - ``STRIP_MASQ``
     - masquerading packets sent on ``svc_tx``
   * - 17
     - ``RESTORE_MASQ``
     - masquerading packets sent on ``net_tx``
   * - 18
     - ``RESTORE_MASQ_MALFORMED``
     - packets dropped on a masquerading interface by a return rule

Timing
^^^^^^

A masquerading packet leaves whole or not at all. Its first beat is held inside the block until every rule of its
path has been decided. The last rule to be decided is the length rule, at beat ``floor(HL / 32)``, the beat that
holds byte ``HL``, or at the packet's last beat when that comes first. On the restore path the segment's beat comes
no later. Therefore:

* no beat of a masquerading packet is valid on ``svc_tx`` before the ``net_rx`` beat ``floor(HL / 32)``, or the
  packet's last beat if it is earlier, has been accepted, and the same holds for ``net_tx`` and ``svc_rx``;
* a masquerading packet that is dropped produces no beat, and one that is sent is never short and always ends with
  ``tlast``, whatever the gaps in its input and the backpressure on its output, except when a core reset ends it
  (see Resets).

The latency bounds and rates under Performance hold in the masq revision for packets of every kind whose beats
arrive back to back. They include masquerading packets of 65 bytes or more back to back on one interface. Because a
masquerading packet cannot leave before beat ``floor(HL / 32)`` has been accepted, idle input cycles before that
beat delay its first output beat by at most as many cycles, on either path. A packet behind it whose own beats
arrive back to back still meets the bound. Packets leave each path in the order in which they arrived, whatever
their kinds.
