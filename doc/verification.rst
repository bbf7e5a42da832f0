Verification
============

The top-level testbench (``tb/recanati_sfp_tb.sv``) checks Recanati-SFP at its ports against the interface note and
a reference model (``model/rsfp_model.sv``). Both were written from the specification and the interface note, not
from the RTL. The bench runs under Verilator (``--binary --timing``) with the SRAM models in ``tb/models/`` and the
ASAP7 clock gate cell, and each run is selected by ``+test=NAME``, with ``+seed=N``, ``+period_ns=P`` and
``+revision=R``.

Reference model
---------------

The model is a SystemVerilog package of pure functions and classes with no timing:

* packet builders for an outer IPv6 header and an SRH of 1 to 8 segments, TLVs, and inner IPv4 and IPv6 flows with
  ports;
* the strip rules in their order, the header length, the output bytes, and the learned header with Segments Left
  decremented and the destination set to Segment List[SL - 1];
* the flow hash, byte for byte as the interface note gives it;
* the header cache of 128 sets and 2 ways with keys, the LRU bit, pinned and reserved ways, aging visits and static
  entries written by ``BEGIN``, ``ROW``, ``END`` and ``REMOVE``, with a learn of a static entry's key dropped as
  ``LEARN_DROP_PINNED``;
* the restore rules: key, miss, malformed packet and the payload length rewrite.

Bench
-----

``core_clk`` takes its period from ``+period_ns``. ``ring_clk`` runs at 10.00 to 10.04 ns with a phase drawn from the
seed, so its edges drift against ``core_clk`` during a run. Inputs are driven a quarter period after the clock edge
and outputs are sampled at the edge.

* Two AXI4-Stream drivers send packets with random or fixed gaps between beats, and fill the bytes beyond
  ``tkeep`` with random data. Each remembers whether its packet is open, as the block must.
* Two sinks drive ``tready`` always high, at random with a set probability, or in a fixed on/off pattern. The run
  changes modes while traffic flows.
* Protocol checks on ``svc_tx`` and ``net_tx`` in every run: ``tvalid`` held and ``tdata``, ``tkeep``, ``tlast``
  and ``tuser`` stable until the handshake, the ``tkeep`` rules, ``tuser`` constant within a packet, and no unknown
  value once the first reset has ended. ``tready`` on both inputs is checked against reset, the cache clear and
  ``CONTROL``.
* A ring master sends frames as the interface note defines them, keeps one request outstanding and times out after
  3,000 ring cycles. It checks every response header and echo, and every forwarded frame.
* The scoreboard expects stripped packets in order, byte for byte and with their ``tuser``. A restored packet is
  expected with one of a list of headers, or may or must be dropped. When learns race restores the bench cannot
  tell which learns were dropped, so it keeps the flows of those learns apart from the flows it restores, and checks
  the learn counters by their sum.
* Expected counters are kept for all 16 events and compared with the ring reads when traffic is idle. Counters are
  also read while they count, and cleared while they count.
* Latency is measured on probe packets, each sent alone on an idle path with ``tready`` at 1 and no input gaps,
  from the cycle of the first beat's handshake to the first cycle the first output beat is valid. Every run sends
  probes with header lengths of 64, 112, 176 and 192 bytes. A latency above 11 fails the run.
* A watchdog ends a run that passes 600,000 core cycles.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason, the seed and the cycle.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - 48 flows learned, then returned at line rate while 60 new flows are stripped and learned in other sets.
       Both rates are measured over a 3,000-cycle window and must be 256 Gb/s. The new flows are restored last.
     - rates, power activity
   * - ``learn_back_to_back``
     - 96 flows with 64, 96 and 192-byte headers, back to back with the shortest inner packets and then as whole
       packets of 96, 128 and 192 bytes. No learn drop, 96 new and 96 updated learns, and every flow restored
       byte-exact. Then 64 new flows learned back to back into the free ways while restore misses of other sets
       take tag reads, again with no learn drop, and both ways of every set restored.
     - R1, D1
   * - ``header_pairs``
     - 604 dynamic packets of different flows stripped back to back in nine rounds: every header length from 64 to
       192 bytes at 1, 16 and 33 bytes past the header, at 224 bytes and at 532 bytes, every ordered pair of header
       lengths, and 192 and 64-byte headers in turn with every pair of sizes. After each round every flow is
       restored byte-exact, and every learn is counted as new or as an update, none dropped.
     - R1, closure review C1
   * - ``same_set``
     - Learns and restores of four flows in one set under ``net_tx`` backpressure. With two flows every restore must
       hit; with four each restore gets its own header or misses, and the drops match the counters. Then a learn
       whose only victim is the way of a restore held by ``net_tx``, swept over 9 points after the lookup: it is
       dropped as held or, once the header has been read, replaces the way, and the packet is whole either way.
     - R2, C7, C8
   * - ``lru_aging``
     - F1 and F2 fill a set, a hit on F1 makes F3 evict F2, with aging off and again with aging running. Nothing
       ages while ``AGE_INTERVAL`` is 0. At ``AGE_INTERVAL`` 4 an entry still hits after 14 passes and is gone
       after 17, a restore hit does not renew it, a static entry never ages, and ``AGED_OUT`` counts each entry.
     - R3
   * - ``static_rewrite``
     - Ten rewrites of a static header and a ``REMOVE`` under full restore traffic with random ``net_tx_tready``.
       Each packet has exactly one header, whole, from the acknowledge of its ``END`` on, never an older one, and
       none misses before the ``REMOVE``. Every second rewrite, and the ``ROW`` and ``END`` commands below, carry a
       row number above 5 and an odd length in the fields that their commands do not use. Then ``BEGIN`` on the way
       of a flow under a restore stream, and ``ROW`` and ``END`` under a stream of misses to their set, all
       acknowledged while the streams go on, after which the interface gets the new header.
     - R4, S1, S2, C1, C2, C9
   * - ``flows``
     - The two IPv6 flows from one source to ``::20`` and ``::21`` on port 443 with different outer headers, and an
       IPv4 pair, each restored with its own header while hop limit, TTL, ECN, identification and checksums change.
       A flow of another IP version hashes bytes 0 to 11 only and is malformed on restore. In three full sets, such
       a flow replaces the LRU way of the set that its hash names.
     - R5
   * - ``backpressure``
     - 260 packets each way with random ``tready`` and input gaps that change mode every 100 to 600 cycles: learned
       and new flows, the static SID, no-match and malformed packets, misses and malformed restores.
     - R6
   * - ``headers``
     - Register reset values, field widths, unmapped addresses, read-only registers, frames for other nodes and
       responses forwarded, odd runs discarded, a second request before the answer discarded, frames for other
       nodes arriving back to back while a response is inserted, swept over 8 start cycles. Every segment count
       with and without TLVs and every Segments Left, each strip rule in its order, short packets, packets of two
       beats with a matching SID followed back to back by a good packet, SID priority and validity, every
       out-of-range Hdr Ext Len as the last packet before the strip input closes (``STATUS`` bit 0 must rise),
       restore misses, malformed packets and inner lengths that differ from the bytes sent, a set with a
       pinned and a reserved way, the static key of a flow's own interface, a learn whose LRU way is pinned, learns
       of the static key beside its static entry (dropped), ``ROW`` and ``END`` commands outside their ranges
       (ignored), a ``BEGIN`` on the current entry's way (a miss until ``END``), and a static write and ``REMOVE``
       with values in the fields that each command does not use.
     - R7 (ports), C3, C4, M3
   * - ``bank_conflict``
     - Learns of new flows against a full restore stream, so learns meet bank reads. Counters read and cleared while
       they count. A restore of a new flow swept over the 31 cycles around its learn, which misses or is whole, and
       a later restore that must hit once ``LEARN_NEW`` shows the learn written. Then every counter cleared.
     - R2, C8, C11
   * - ``late_learns``
     - Four rounds of 96 dynamic packets stripped back to back on the three dynamic interfaces, about 60% of them
       three-beat packets with 64 to 80-byte headers, the rest with any header length and 16 to 40 bytes past it.
       Beside them ``svc_rx`` carries one short packet for every ``net_rx`` beat, so restore keys take the tag read
       port in most cycles and learns are answered late. Every flow is then restored byte-exact, with exact learn
       and drop counters. Round 0 meets misses only and may drop no learn. Rounds 1 to 3 add hits, reuse the sets
       and so fill the second way and then replace the LRU way.
     - R1, R2
   * - ``reset_core``
     - A core reset of 8 cycles with both inputs inside a packet: outputs idle, tails discarded and counted, an
       access in the first ring cycle after the reset answered with status 1, reset values. The reset swept over 12
       points of one ring access, over each of 40 core cycles of one ``AGE_INTERVAL`` write, which must read 0
       afterwards, and over each of the first 16 cycles of one learn, after which the learn counters must read 0.
       The planned lossless reset with both inputs closed and drained.
     - R8, S3, S4, S5
   * - ``reset_core_closed``
     - A core reset of 8 cycles cuts a packet of 300 to 600 bytes on ``net_rx`` and a returning packet on
       ``svc_rx``, each 1 to 4 beats before its end, and the tails follow from two cycles after the release while
       ``CONTROL`` stays 0. Both ``tready`` outputs rise when the cache clear ends, within 140 cycles of the
       release, the tails are discarded and counted, ``STATUS`` reads 3 and nothing leaves on either output.
     - R8, S3
   * - ``reset_ring``
     - A ring reset of 4 cycles swept over 14 points of a write or read while traffic runs on both paths, each
       followed by an access whose first word is on the pins at the third ``ring_clk`` edge after ``ring_rst_n``
       rises, the first edge at which a frame must be taken. A ring reset while a ``ROW`` waits for restores held
       by ``net_tx``, after which the next access must be answered. Frames that arrive during a ring reset are
       lost. Traffic, registers and counters are unaffected.
     - R8, S4, S6
   * - ``reset_ring_edges``
     - Ring resets of 4 to 6 cycles, with traffic on both paths. A write frame for the node has its first word at
       the last edge with ``ring_rst_n`` low, at the first edge after the rise or at the second, and the first of
       these is followed by a write at the third edge. The rise comes 3 to 9 ns after the last low edge. Frames
       at the first two of these edges have no effect and get no response, and the others are carried out and
       answered.
     - R8, S4
   * - ``reset_both``
     - Both resets together from random traffic at random times, swept over a ring access. The first beat after
       them starts a packet, and nothing is discarded.
     - R8, S3

``header_pairs`` checks that a cache entry never holds beats of two packets, also when a learn is written while
the header beats of the next packet pass. Sign-off takes at most twelve runs, so it runs in the same simulation as
``learn_back_to_back``, from its own reset. The bench list names both (``+test=learn_back_to_back,header_pairs``),
and each can also be run alone. Packets go in with no gaps on ``net_rx`` and ``svc_tx_tready`` at 1, in rounds
that each start with the header length and size that the previous round ended with. The rounds hold:

* runs of three packets at every header length, at 16 and 33 bytes past the header, at 224 bytes and at 532 bytes
  (the longest strip packet of ``workload``);
* every ordered pair of header lengths as neighbours, repeats included, at 16 bytes past the header (289 pairs in a
  de Bruijn order);
* 192 and 64-byte headers in turn, with every ordered pair of the four sizes in both orders;
* at every header length, one packet of the header and a single byte, between two packets whose header is at the
  other end of the range.

A one-byte inner packet hashes to 0, so its key is the interface alone, in set 0. Only two such keys fit in the
set, so each round takes one of interface 3 and one of interface 17, and 15 of the 17 are updates. The other inner
packets are IPv4 or IPv6 headers cut to the size, each with a set of its own in the round, so that no learn can be
dropped as held. A 16-byte cut still holds the protocol or next header and part of the source address. Each flow
returns as a whole IP packet with the same hash, made of the bytes that were stripped and zeros in the flow fields
that were cut off. TLV bodies get random bytes, because the packet builder fills them alike in every flow and a
beat taken from another packet could then match. The restores follow in round order, so the restore path also sees
every pair of header lengths back to back. ``header_pairs`` takes 51,980 core cycles alone and 71,837 together
with ``learn_back_to_back``, about 0.5 s and 0.8 s under Verilator.

The run was seen to fail on a copy of the RTL in the build folder, which is not kept, in which the clock gate of
header beat 2 in each capture slot of the strip aligner opened for every packet instead of the slot's own. A
packet's beat 2 then also overwrote the slot of the packet ahead of it while that one waited for its learn. The run
failed in its first round with ``net_tx packet differs at byte 66``, a TLV byte of a 72-byte header. With that fault
``learn_back_to_back`` alone and ``workload`` passed, and ``bank_conflict`` failed.

On the RTL with two header capture slots (up to commit e713ce4) the run also showed a miss of the strip input
rate. ``net_rx_tready`` fell for 33 cycles in the 3,873 beats of the rounds, one cycle at a time, each at beat 2 of
a packet that follows a three-beat packet, such as the third of three 88-byte packets with 72-byte headers. The
interface note asks for one beat per cycle with packets of 64 bytes or more. A packet's beat 0 waited for the slot of
the packet two places ahead in the very cycle in which that packet's learn was taken. With three slots (commit
d66e901, design review D1) the run prints 0 stalled cycles, and it now fails on any stall. On the RTL of commit
e713ce4 it failed with ``BENCH FAIL net_rx stalled 33 cycles behind back-to-back packets of 64 bytes or more``.

``late_learns`` shares the entry of ``bank_conflict`` (``+test=bank_conflict,late_learns``) and starts from its own
reset. The tag pipeline takes a learn one cycle late whenever a restore key has the read port first, and in that
cycle the packet behind a three-beat packet can already have reached its verdict. ``header_pairs`` has no restore
traffic and never meets that timing. The run places its flows so that the outcome of every learn can be known:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Sets
     - Use
   * - 0 to 95
     - one learn of each round per set, a cut IPv4 or IPv6 packet of 16 to 40 bytes, TLV bodies random
   * - 96 to 111
     - 16 flows learned before the first round, the hits of the restore stream (one packet in four in rounds 1
       to 3)
   * - 112 to 123
     - 12 flows never learned, the misses of the restore stream (one beat, or two for IPv6)
   * - 124 to 127
     - latency probes

No restore reads or holds a learn set, and aging and static writes are off, so a learn can only be written or, in
rounds 1 to 3, dropped on a bank read of a hit. The bench cannot predict such a drop. After each round every flow is
returned with the same hash. One that hits must carry its own learned header byte for byte and is counted as
``LEARN_NEW``, one that misses is counted as ``LEARN_DROP_BANK``, and all 16 counters must then match exactly. The
run also fails when a round holds fewer than 10 three-beat packets right behind a packet of another header length or
interface, when the restore queue is empty as the last packet of a burst is accepted, and when no learn of a round
was written. Each of these three checks was seen to fail on a copy of the bench in the build folder (restore stream
removed, no three-beat packets, misses counted as ``LEARN_DROP_HELD``). In the bench entry (seed 1, after
``bank_conflict``) the rounds hold 54 to 62 three-beat packets, 24 to 34 of them behind a packet of another header
length or interface, and rounds 1 to 3 write 63 to 71 of their 96 learns. The run takes 21,587 core cycles alone
(0.16 s under Verilator) and 60,398 together with ``bank_conflict``.

The run was seen to fail on a copy of the RTL in the build folder (``build/tb_survivor_scratch``, not committed), in
which the interface and length registers of capture slot 0 in the strip aligner load in every cycle except the slot's
fire, instead of only at it (mutant 91 of the mutation check below). At seeds 1 to 10 it failed in round 0, at the
first restores, for example ``net_tx packet differs at byte 2 (got 109 bytes, expected 178, after 0 taken as
dropped)`` at seed 1. With round 0 left out, rounds 1 to 3 failed at seeds 1 to 5 as well. With the restore stream
removed from a copy of the bench, the same RTL passed at seeds 1 to 3, so the late answers are what exposes the fault.
Both bench copies passed on the RTL of main at seeds 1 to 3.

The bench runs ``reset_core_closed`` right after every ``reset_core`` and ``reset_ring_edges`` right after every
``reset_ring``, each from its own reset, so the entries that name the two reset runs run them too. Both failed, in both revisions, on a copy of the checkout in the build
folder (not kept) with the ring node and strip aligner of commit bdea4ef, while the other ten entries passed there.
``reset_ring_edges`` failed at its first frame with ``ring_out answered request 480000a1, which reached the pins
while ring_rst_n was low or at the first ring_clk edge after it rose``, and in the same way when started at the
frame at the first edge after the rise. ``reset_core_closed`` failed with ``net_rx_tready stayed 0 for 600 cycles
after a core reset cut a packet 1 beat before its end, with CONTROL at 0``. On the current RTL both ``tready``
outputs rise 132 cycles after the release.

Resets that meet a learn, a write or a waiting command
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three checks aim a reset at a cycle in which one piece of state is set, since a reset elsewhere leaves that state
idle and no output can show how it is reset.

* ``reset_core`` sweeps a core reset of 8 cycles over each of the core cycles 45 to 84 after the start of one
  ``AGE_INTERVAL`` write. The request reaches the core registers about 62 cycles after the start. The core takes a
  request only after it has seen it low since its reset, so the write acts before the reset or not at all, and
  ``AGE_INTERVAL`` must read 0 after the reset and the cache clear, whatever the answer was.
* ``reset_core`` sweeps a core reset of 8 cycles over each of the first 16 cycles of one strip packet with a 64-byte
  header, counted from its first beat; its learn takes the tag read port about 6 cycles after that beat. A learn that
  a reset meets is written and counted before it or not at all, so the five learn counters must read 0 after the
  reset. Only SID 0, the flow's, is bound again after each reset, to keep the sweep short.
* ``reset_ring`` learns a flow with a 192-byte header into set 63, holds ``net_tx`` low, sends three restores of it
  and then writes ``ROW`` 0 to the flow's way of interface 63. The second restore holds the way until the first has
  left, so the ``ROW`` waits in the core (interface note, Static headers). A ring reset 300 core cycles after the
  write started drops the request while the command waits; the access must end without an answer, and once
  ``net_tx`` is released the first access after the reset must be answered. The way is then removed, since the
  ``ROW`` wrote row 0 of the flow's header.

Each check was seen to fail on a copy of the RTL in a scratch folder outside the repository with one line changed,
built with Verilator 5.046 and run with ``+period_ns=1.0``, and the same copies passed all twelve runs with the bench
of commit 5b93542. In both revisions:

* the reset of ``learn_pending`` in ``rsfp_hcache_tag`` removed: ``reset_core`` failed with ``counter LEARN_NEW reads
  1 after a core reset 4 cycles into a learn``. The pending learn outlives the reset and is counted in the first
  cycle after it;
* the move to ``STATE_IDLE`` of the access state in ``rsfp_regs`` when a static command ends after its request has
  fallen removed: ``reset_ring`` failed with ``ring access to 000 timed out``, since the state stays in
  ``STATE_STATIC`` and no access is taken again;
* the reset of that access state removed (base only): ``reset_core`` failed with ``AGE_INTERVAL after a write met by
  a core reset 60 cycles after it started: register 003 reads 00000005, expected 00000000``.

The windows come from the cycle counts of the current RTL, read in a scratch copy of the bench that printed the core
registers' state and ``learn_pending``. Nothing in the bench checks that a later RTL still puts these cycles inside
the windows; a change of those latencies by more than about 20 cycles (write) or 6 cycles (learn) would leave a sweep
short of its cycle. In base the checks take ``reset_core`` from 59 to 108 us of simulated time and ``reset_ring``
from 32 to 34 us; in masq the two entries take 143 and 47 us with their masquerading runs.

Learns of a static key
^^^^^^^^^^^^^^^^^^^^^^

A flow of interface ``i`` whose 32-bit hash is ``i`` has the static key of ``i``. The interface note drops its learn
as ``LEARN_DROP_PINNED`` while the static entry of ``i`` is valid, and the design does so. ``headers`` ends its static
key scenarios with two such learns, by a flow of interface 3 whose hash is 3:

* with the static entry of interface 3 in way 0 and way 1 free;
* with the flow learned into way 0 of the empty set and the static entry then written into way 1. The learn is sent
  with a new outer source, so that an update in place would change the restored header.

All 16 counters are read right after each learn, with exact learn counters. Each learn must add one to
``LEARN_DROP_PINNED`` and nothing else. After it the flow is returned once with ``STATIC_IFACE`` bit 3 clear, which
must miss in the first case and get the header learned first in the second, and once with the bit set, which must
get the static header. The model's own outcome is checked after the counters, so a model that learns the key fails
against the design, and a key that the model does not drop (the step missing its case) fails with ``the model did not
drop the learn as pinned``.

Scenario C3 earlier in the same run does not always meet both keys in one set. At seed 1 a flow of interface 40
holds way 0 of set 3, so the C3 flow is learned into way 1 and the ``BEGIN`` of C3's static write removes it. The
second case above learns the flow into an empty set, so both entries of the key are always in place.

We ran these on the RTL of commit ebf387c with Verilator 5.046:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Result
   * - ``signoff run signoff/recanati_sfp.toml -D revision=base --only lock,design,bench -j 2``
     - All twelve entries pass. ``headers`` takes 97,374 core cycles (83,597 before).
   * - The same with ``-D revision=masq``, after ``make masq_source REVISION=masq BUILD_DIR=build/masq`` (the patch
       applies unchanged)
     - All twelve entries pass. ``headers,masq_rules`` takes 175,151 core cycles.
   * - ``headers`` and ``headers,masq_rules +revision=1`` at seeds 2 to 6
     - All pass.
   * - Both, with the model of commit e093a76 in a copy in the build folder (not kept)
     - ``BENCH FAIL after a learn of the static key beside a free way: counter LEARN_NEW reads 46, expected 47`` in
       both revisions and at seeds 1 to 6 in base
   * - Base ``headers`` with that model and the first learn left out of a copy of the bench
     - ``BENCH FAIL after a learn of the static key beside its learned entry: counter LEARN_UPDATE reads 0, expected
       1``
   * - Base ``headers`` with the flow's hash set to 3 + 128 in a copy of the bench
     - ``BENCH FAIL after a learn of the static key beside a free way: the model did not drop the learn as pinned``
   * - ``tb/unit/masq_model/run`` with the new model
     - ``BENCH PASS``, and every old rule fails its own case

The Murphi messages model drops the learn too, and asserts at every learn write that no static entry holds the key
(``model/murphi/README.rst``). ``make model MODEL_THREADS=2`` passes (4,464,204 states in the messages model), and
``make model-mutants`` passes all 16 runs, among them the new ``messages_static_key_learned``. Its counterexample,
with the drop switched off, writes a static header into way 0 and then learns the aliasing flow into way 1. The tag
pipeline model has no aliasing key and does not model this rule. Coverage, the mutation check and the gate-level
runs were not run again for this change.

Figures
-------

The bench prints ``FIGURE strip_latency_cycles``, ``FIGURE restore_latency_cycles`` and ``FIGURE cycles`` in every
run, and ``FIGURE strip_gbps`` and ``FIGURE restore_gbps`` in ``workload``. The rates count beats accepted on
``net_rx`` and beats sent on ``net_tx`` over the window, times 256, over the window's cycles at 1 ns a cycle.

The figures below come from the twelve runs of ``designs/recanati_sfp_base.json`` on the RTL at commit 82dd91a, on
Verilator 5.046 with ``+period_ns=1.0``. All twelve passed, in about 5 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
     - Limit
   * - strip latency, worst probe
     - every run
     - 10 cycles
     - at most 11
   * - restore latency, worst probe
     - every run
     - 9 cycles
     - at most 11
   * - strip input rate
     - ``workload``
     - 256.0 Gb/s
     - 256
   * - restore output rate
     - ``workload``
     - 256.0 Gb/s
     - 256

The checks were seen to fail on the RTL with faults injected at the ports by a wrapper in the build folder, which
is not kept: one flipped bit in one ``net_tx`` beat, ``svc_tx_tvalid`` dropped for two held cycles, ``svc_tx_tuser``
changed inside a packet, and one flipped bit in a ring response. Each failed the ``backpressure`` run at seed 3 with
the matching message. All twelve runs also passed with Verilator's random and all-ones initial values.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 in control logic, and runs the twelve runs on
each. ``signoff run signoff/recanati_sfp.toml -D revision=base --only lock,design,bench,coverage,mutants`` was run
on the RTL of commit 63eb269 with the bench of commit edae142. The default draw had 29 of 30 and 20 of 20 caught,
after 2 control mutants were replaced as proved equivalent, against bars of 26 and 14. Coverage in the same run
reached 99.6% of lines and 99.3% of branches, and the three branches left are in ``rsfp_regs`` (two) and
``rsfp_ring_node`` (one). The twelve entries took 3.3 s of simulation together.

Mutant 91 (control), the interface and length registers of capture slot 0 in the strip aligner loaded in every cycle
except the slot's fire, survived this draw with the bench before commit edae142 and is now caught by
``bank_conflict,late_learns`` (see ``late_learns`` above). On the RTL at commit c808a77 the default draw had 28 of 30
and 20 of 20 caught. The draw of ``--seed 2`` had 28 of 30 and 19 of 20 there, and was not run again. These mutants
survive:

* A clock inverted at the write clock of a tag RAM (mutant 14 of the default draw, 17 in the draw on the RTL
  with the remote registers), and at the ``CLK`` pin of a header
  capture clock gate in the strip aligner (default draw at c808a77). Each moves a write half a cycle early, onto the
  falling edge, with the same enable and data, because both come from registers. No port behaviour
  fixed by the interface note was found that this changes in zero-delay simulation. The header beat is read only after its
  packet's learn has been taken, and a tag read in the half cycle before a write to its set decides at most whether a
  restore at the edge of a learn or an aging visit hits, which the note leaves open (scenario C11).
* The restore path's flow hash treating other IP versions as IPv4 (``--seed 2``). A restore of another version is
  dropped as malformed whether or not it hits, so its key is never seen at a port.
* Register read data loaded in every cycle except the execute cycle (``--seed 2``). The data is right from the
  next cycle on, long before the ring clock domain takes it through its synchronizer, and a counter then reads a value
  from within the window between request and response that the note allows.
* A learn granted the tag read port one cycle later than it could be (``--seed 2``, control). No rule of the note
  times a learn. The grant differs otherwise only when a new learn request meets an ``END`` that has lost its first
  cycle to a lookup, which no run aims at.

Masquerading revision
---------------------

The masq revision runs the same bench with the masquerading rules of the model turned on (``RSFP_MASQ``). A run
takes the revision from ``INFO``, or from ``+revision=R`` when given, and then fails on any other ``INFO``. The
masq bench list gives ``+revision=1`` on every entry, so a masq netlist that reads as base cannot run as base
quietly. Counters 16 to 18, ``SID_CTRL`` bit 2 and the masq register map are checked in revision 1. The base runs
keep the base SID layout and send no masquerading packet, so they check base behaviour in both revisions.

The masquerading runs use their own SID layout:

.. list-table::
   :header-rows: 1

   * - SID
     - Kind
     - Interface
     - Note
   * - 0
     - dynamic
     - 3
     -
   * - 1
     - static
     - 9
     -
   * - 2
     - masquerading
     - 17
     -
   * - 3
     - masquerading, static bit set
     - 40
     - ``STATIC_IFACE`` bit 40 is set. The address ends in eight zero bytes, so a packet cut inside its
       destination can still match it.

In ``workload`` only SID 3 masquerades, so that two dynamic SIDs remain.

Checks
^^^^^^

* Masquerading packets are expected whole on both outputs, in order with the other kinds. The mixed runs take the
  expected bytes from the model. The directed runs build them from the segments they put in, and fail when the
  model disagrees.
* Release. No beat of a masquerading packet may be valid on ``svc_tx`` (``net_tx``) before the ``net_rx``
  (``svc_rx``) beat that decides it has been accepted, that is beat ``floor(HL / 32)`` or an earlier last beat.
  The check is made in the packet's first valid cycle when the scoreboard head is known, and again when the packet
  has come out.
* Input waits. A packet can hold ``tvalid`` low for a set number of cycles before a chosen beat, so that the
  deciding beat, the segment's beat or beat 1 arrives late while the earlier beats wait inside the block.
* A dropped masquerading packet must produce no beat. The scoreboard fails an unexpected or merged packet, and the
  drain wait fails while a sink holds part of a packet.
* Counters 16 to 18, and a dropped return counted in ``RESTORE_MASQ_MALFORMED`` only.
* Streams that the interface note holds to one beat a cycle set a monitor that fails any cycle in which
  ``net_rx_tready`` or ``svc_rx_tready`` is 0 while a beat is presented.
* Bursts count the cycles without an output beat between their first and last output beats.
* Binding changes. Every packet whose first beat is accepted after a ``SID_CTRL`` write has been acknowledged must
  take the new binding. One accepted before it may take either, but whole.

Runs
^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``masq_segments``
     - Strip with every received Segments Left from 1 to 8, so every one from 0 to 7 sent, at Last Entry 7 and at
       random ones, in packets of HL + 1, HL + 33, 224 and 530 bytes. Some wait 20 cycles before the deciding beat
       and some 12 before beat 1. Return with every Segments Left from 0 to 7, so Segment List[SL] in beats 1 to 5,
       with waits before the segment's beat and before the deciding beat. Eight round trips, and ``SID_CTRL`` read
       back as written.
   * - ``masq_rules``
     - 29 strip cases and 26 return cases, each followed back to back by a good masquerading packet, with the input
       waiting 16 cycles before the beat that decides the case. Each rule fails at its latest beat (beat 1 for the
       SRH fields). The length rule is taken at exactly HL 64, 176, 184 and 192, at 150 bytes with HL 192 (design
       review C2), and at 176 and 177 bytes with HL 176, which end in the beat that holds byte HL. Every error case
       of the interface note is included, with the short packets of 20, 32, 36 and 48 bytes and inner packets
       returned on a masquerading interface. Interface 40 is also tried with a static header cached and its
       ``STATIC_IFACE`` bit set, and interface 17 with SID 2 not valid and then not masquerading. The counters
       that a case can move are read after it, every counter after each part, and counters 16 to 18 are cleared.
   * - ``masq_line_rate``
     - Back-to-back bursts on one interface: 48 packets of 65 bytes with HL 64, 16 of 224 bytes with HL 192, 24
       with HL 192 and 64 in turn, each taken and sent one beat a cycle on both paths, and 30 of random shapes.
       Then 40 masquerading and static packets and 40 masquerading and dynamic packets back to back, the input
       taken one beat a cycle, and returns among static and dynamic hits.
   * - ``masq_backpressure``
     - ``svc_tx`` and then ``net_tx`` held at 0 from before a masquerading packet starts until after its deciding
       beat, which is late, then run in a pattern, with a dropped masquerading packet and a dynamic one behind.
       Then a packet of each other kind right ahead of a masquerading one, with ``svc_tx`` held while both are
       inside. Then 200 packets each way of every kind with random ``tready``, input gaps and waits before
       deciding beats.
   * - ``masq_mixed``
     - 300 packets each way of every kind (dynamic, static, both masquerading SIDs, masquerading drops, inner
       packets on masquerading interfaces, no-match, misses), with random ``tready`` and gaps. A static header of
       interface 40 stays unused in the cache. Then SID 2 turns dynamic and back twice under traffic on both paths.
   * - ``masq_reset_core``
     - A core reset while a masquerading packet waits at each input, before its deciding beat, before beat 1, and
       before beat 4 or the segment's beat 5, and while both are held on the outputs. Nothing of them comes out
       after the reset, both tails are discarded and counted, ``SID_CTRL`` and counters 16 to 18 read 0, an access
       in the first ring cycle after the reset gets status 1, and the packets behind the tails pass.
   * - ``masq_reset_ring``
     - Eight ring resets swept over an ``INFO`` read while a masquerading packet waits 60 cycles for its deciding
       beat on each path, half of them with random ``tready``. The packets come out whole, and ``SID_CTRL`` and
       every counter are as before.
   * - ``workload``
     - In revision 1, a masquerading packet on each path every third step of the stream (167 each way). Every
       fourth has a 192-byte header, and on return Segment List[7] in beat 5. The latency probes add masquerading
       packets of HL 64, 112, 176 and 192 on strip, and on return HL 64 with SL 0, HL 112 with SL 3, and HL 176
       and 192 with SL 7.

Sign-off takes at most twelve entries, so each masquerading run shares an entry with a base run, each from its own
reset. The masq design file's bench list is:

.. code-block:: text

   +test=workload +revision=1
   +test=learn_back_to_back,header_pairs +revision=1
   +test=same_set,masq_segments +revision=1
   +test=lru_aging,masq_line_rate +revision=1
   +test=static_rewrite +revision=1
   +test=flows,masq_mixed +revision=1
   +test=backpressure,masq_backpressure +seed=3 +revision=1
   +test=headers,masq_rules +revision=1
   +test=reset_core,masq_reset_core +seed=5 +revision=1
   +test=reset_ring,masq_reset_ring +seed=7 +revision=1
   +test=reset_both +seed=11 +revision=1
   +test=bank_conflict,late_learns +revision=1

Results
^^^^^^^

We ran ``signoff run signoff/recanati_sfp.toml -D revision=base --only lock,design,bench`` in the masq worktree
with this list in place of the base list, on the RTL of commit 399e03c and the bench of commit 796fdf9, with
Verilator 5.046. All twelve entries passed, in 4.6 s of simulation together (40 s with the build). With our own
Verilator build of the same sources, the masquerading runs and ``workload`` also passed at seeds 2 to 11 (80 runs),
and the base list passed on the same RTL and on the base RTL of main at 1ae70b5. On the base RTL of commit e713ce4
the base runs gave the same cycle counts as the bench before the masquerading runs were added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - strip latency, worst probe, base and masquerading
     - 10 cycles
     - at most 11
   * - restore latency, worst probe, masquerading (base probes 9)
     - 10 cycles
     - at most 11
   * - strip input rate, ``workload``
     - 256.0 Gb/s
     - 256
   * - restore output rate, ``workload``
     - 256.0 Gb/s
     - 256
   * - output gaps in the random masquerading bursts of ``masq_line_rate``
     - 1 cycle in 235 beats on each path
     - not judged (below)

Coverage and mutants
^^^^^^^^^^^^^^^^^^^^

We ran the sign-off coverage and mutation checks (default draw) with this list on the RTL of commit ebf387c and the
bench of commit 1667d05, in a build folder of its own. Coverage reached 99.46% of lines and 99.24% of branches. The
mutation check caught 29 of 30 mutants over all modules and 20 of 20 in control logic, against bars of 26 and 14,
after 1 control mutant was replaced as proved equivalent. The one survivor is mutant 17, a clock inverted at the write
clock pin of a tag RAM, which survives in the base draw too (see Mutation check). An earlier draw, on the RTL of
commit 399e03c, left two control mutants that this draw does not contain:

* Mutant 92, the interface and length registers of header capture slot 0 loaded in every cycle except the slot's
  fire. The run ``late_learns``, now in the masq list, catches it in the base draw (mutant 91 there).
* Mutant 98, the masquerading candidate term stuck at 1 in the load of beat 0 into the rotator output
  register, so that every packet's beat 0 is loaded there and marked as a possible masquerading beat 0. The held
  leaders were added to ``masq_backpressure`` for it and the mutant was replayed against every run at seeds 1 to 5, and
  it was not caught. The mark is used only together with the fire of a masquerading verdict. By the plan's strip
  table that fire comes before the next packet's beat 1 is consumed, so the mark is expected never to meet a
  verdict. This is a reading of the plan and the mutated line, not a proof.

Seen to fail
^^^^^^^^^^^^

Each new check was seen to fail on the RTL of commit 399e03c and the bench of commit 6945e08, with one change at a
time to a copy of the model, or of the bench where the check lives in the bench, in the build folder (not kept).
The strip stall monitor needs an RTL that stalls, so it was run on the base RTL with two header capture slots
(commit e713ce4).

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Change
     - Run
     - First failure
   * - model: strip leaves Segments Left as received
     - ``masq_mixed``
     - ``svc_tx packet differs at byte 43``
   * - model: return takes Segment List[SL] from byte 64 + 16 x SL
     - ``masq_mixed``
     - ``net_tx packet differs at byte 24``
   * - model: deciding beat one later, both paths
     - ``masq_segments``
     - ``svc_tx: a masquerading packet of 161 bytes was valid at cycle 3859 before its input beat 5 was accepted``
   * - model: deciding beat one later on return only (strip waits off)
     - ``masq_segments``
     - ``net_tx: a masquerading packet of 185 bytes was valid at cycle 6994 before its input beat 6 was accepted``
   * - model: return accepts Segments Left equal to Last Entry + 1
     - ``masq_mixed``
     - ``net_tx packet differs at byte 1 (got 384 bytes, expected 227 ...)``
   * - model: the static bit wins over the masquerading bit
     - ``masq_mixed``
     - ``svc_tx packet differs at byte 0 (got 343 bytes, expected 159)``
   * - model: a masquerading packet must be 40 bytes longer than HL on strip
     - ``masq_mixed``
     - ``svc_tx packet differs at byte 0 (got 221 bytes, expected 166)``
   * - model: the same on return
     - ``masq_mixed``
     - ``net_tx packet differs at byte 1 (got 149 bytes, expected 192, after 1 taken as dropped)``
   * - bench: a dropped return counted as ``RESTORE_MALFORMED``
     - ``masq_rules``
     - ``return case version 4: counter RESTORE_MALFORMED reads 0, expected 1``
   * - bench: ``STRIP_MASQ`` not counted
     - ``masq_rules``
     - ``strip case version 4: counter STRIP_MASQ reads 1, expected 0``
   * - bench: the restore monitor on during returns among hits
     - ``masq_line_rate``
     - ``svc_rx_tready is 0 in a stream of masquerading packets with net_tx_tready at 1``
   * - bench: the strip monitor on in ``header_pairs``, base RTL at e713ce4
     - ``header_pairs``
     - ``net_rx_tready is 0 in a stream that must be taken one beat a cycle``
   * - bench: random bursts held to no output gap
     - ``masq_line_rate``
     - ``strip burst of random masquerading packets: svc_tx went without a beat for 1 cycles``
   * - bench: the binding after each write recorded inverted
     - ``masq_mixed``
     - ``a packet to SID 2 accepted at cycle 23210 was handled as dynamic after the SID_CTRL write was
       acknowledged``
   * - bench: ``SID_CTRL`` fields of the base revision expected
     - ``headers``
     - ``SID_CTRL fields: register 02c reads 00003f07, expected 00003f03``
   * - bench: counter 16 expected unmapped
     - ``headers``
     - ``read of 0d0 answered with status 0, expected 2``

The revision check fails a run with ``+revision=1`` on the base RTL (``INFO gives revision 0, the run expects
1``), and a masquerading run there fails with ``the masquerading tests need the masq revision, and INFO gives
revision 0``.

Gaps
^^^^

* Output gaps in bursts of random masquerading shapes are printed, not judged. A packet whose rules are decided
  later than its leader's is held until its deciding beat, so a gap follows whenever its leader has already left.
  The interface note gives the rate without a window, and only a design that held every packet to the worst case
  could avoid such a gap. Uniform bursts, and HL 192 and 64 in turn, must have none.
* The deciding beat comes from the model. The model and the bench were written from the same note, so a rule that
  both misread would not show here.
* Before a ``SID_CTRL`` write is acknowledged a packet may take either binding. The bench checks that each is
  whole under one of them and does not check the order in which old and new are seen.
* The restore release check in the first valid cycle is skipped behind a packet that may or may not be dropped.
  The check at the packet's end still covers every masquerading packet that comes out.
* Resets of both domains together while masquerading beats wait are not aimed at, and ``reset_both`` sends base
  traffic only.
* The gate-level runs of the masq revision were not run with this list, and the mutation check was run with the
  default draw only.

What is not covered
-------------------

* The masquerading revision beyond what its section above lists.
* Power-up contents of the tag RAMs (scenario C10 in part). Verilator starts the RTL at zero, so the clear walk is
  tested only by the resets in the runs, and random starts are left to the gate-level runs.
* Cache scenarios C5 and C6, which place a learn at the edge of a ``BEGIN`` tag write or an aging write-back, are
  not aimed at. The runs ``same_set``, ``lru_aging`` and ``headers`` meet such edges only by chance.
* The pace of aging at ``AGE_INTERVAL`` 1 (one visit every 2 cycles) is not timed. The aging check uses 4.
* Scan shift, which has its own simulation.
* Exact cycle timing of forwarded ring frames. The bench checks their content and order only.

Scan shift and netlist reset checks
-----------------------------------

``scripts/scan_shift`` (``make scan-shift``) checks the scan chains of a database, by default the revision's
``final.odb``. It writes the netlist with OpenROAD and follows each chain from ``scan_in`` through buffers and
inverters to ``scan_out``, counting the scan flops and inversions and finding each flop's clock port. It then
simulates mode shift on that netlist in Icarus (``tb/scan/scan_shift_tb.v``) with the kit's cell models and the SRAM
models in ``tb/models/``. Both resets are held for their minimum lengths and released, ``scan_en`` is set to 1, and a
random sequence is shifted in at 10 ns a cycle, first into chains 0 to 14 with ``ring_clk`` stopped and then into
chain 15 with ``core_clk`` stopped. A flop of the other clock on a chain then holds its bit and breaks the sequence.
A chain passes when:

* its output repeats its input, delayed by exactly the number of flops traced on it, and inverted when the traced
  inversions are odd (every SDFH inverts);
* the output is known in every cycle after the flush and at the end of shift, and holds while only the other clock
  runs;
* every flop on it is clocked from ``core_clk`` (chains 0 to 14) or from ``ring_clk`` (chain 15).

The check also fails when the traced chains or the simulated delays do not add up to the scan flops of the netlist,
when a flop other than a synchronizer stage is not a scan flop, and when a tool, file or log line is missing or
can't be read.

``scripts/xcheck --netlist DATABASE`` (``make xcheck-netlist``) runs the four-state reset bench of ``tb/xcheck/`` on a
database's netlist with the same models, from unknown flops and SRAM contents. ``net_rx_tready``, ``net_tx_tvalid``,
``net_tx_tlast``, ``svc_tx_tvalid``, ``svc_tx_tlast``, ``svc_rx_tready`` and ``ring_out_valid`` must be known in every
cycle after each reset. Without ``--netlist`` the script runs the RTL as before.

Notes on the gate-level runs:

* The kit has Verilog models of the RVT cells only, so the simulation copy of the netlist names the RVT cell in place
  of each LVT and SLVT cell.
* Icarus 13 is needed. Icarus 12 leaves the delayed signals of the models' timing checks undriven, so no flop loads,
  and both checks fail on that.
* A copy of the sequential models in the build folder gives every flop 10 ps from clock to output. With no delay, a
  flop on a deeper branch of a clock tree takes the bit launched at the same edge. On a trial clock tree built on
  the base_place_03 database outside the flow, 14 of the 16 chains then shifted 4 to 94 cycles short, and with the
  delay all 16 passed.

We ran both checks on the placed database of run base_place_03 (RTL 685db84) with Icarus 13.0, ``make scan-shift``
and ``make xcheck-netlist``. Both passed. The shift took 1,261 ``core_clk`` and 503 ``ring_clk`` cycles at seed 1, in
3 min 41 s, and the reset check took 28 s.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops traced
     - Polarity
     - Simulated delay
     - Result
   * - 0
     - ``core_clk``
     - 1,002
     - true
     - 1,002, true
     - pass
   * - 1 to 14
     - ``core_clk``
     - 1,005 each
     - inverted
     - 1,005, inverted
     - pass
   * - 15
     - ``ring_clk``
     - 247
     - inverted
     - 247, inverted
     - pass

The chains hold all 15,319 scan flops of the netlist, and the 12 plain flops are synchronizer stages.

``make scan-faults`` copies the placed database with one fault made by ``tests/cases/scan_fault.tcl`` and requires
each check to fail on it. Each fault was seen to fail on the base_place_03 database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - Message
   * - ``cut``: SI of flop 100 of chain 0 open
     - ``chain 0: cut after u_strip_aligner.rotated_data_q[169]$_DFF_P_: it reaches no scan input and no scan
       output``, ``scan_out[0] unknown in shift cycle 100``, ``902 scan flops are on no chain``
   * - ``loop``: flops 100 and 101 of chain 0 closed into a loop
     - ``2 scan flops are on no chain``, ``traced chains hold 15317 flops, the netlist has 15319 scan flops``
   * - ``clock``: chains 0 and 15 crossed at flop 100
     - ``chain 0: ends on scan_out[15]``, ``chain 15: clocked by core_clk 902, ring_clk 100, expected ring_clk
       alone``, and neither sequence came out
   * - ``tvalid``: D of the ``net_tx_tvalid`` output flop open
     - ``XCHECK FAIL: 3311 core cycles and 0 ring cycles with an unknown control output``

The reset check also failed on the trial clock tree database, with ``net_tx_tvalid`` and ``net_tx_tlast`` unknown
after the first packets were sent, because that database was written before the macro clock pins were hung on the tree
and the SRAM models had no clock.

These checks leave out capture cycles and the change between shift and capture, shift timing (hold on the chain
hops at 100 MHz is for the timer in mode shift), and chain hops through cells other than buffers and inverters, which
count as cuts. On the final database of run base_route_01 the scan shift check first failed (chains 0 and 10 forked
at their old ``scan_out`` nets, which the netlist joined to the ports by name) and passed after the ECO that renames
those nets (16 chains, 15,405 scan flops), and the netlist reset check passed.

Floorplan check's utilization bound
-----------------------------------

``scripts/check_floorplan.tcl`` (``make check``) takes the starting utilization from the build's floorplan report
(``CHECK_OUTLINE``, ``reports/outline.txt``: scan cell area over core area less macro area) and fails when the
database's utilization lies below 45% or more than 12 points over that start. On the ECO databases of runs
base_route_12 (56.4%, 50.0% at the floorplan) and masq_route_04 (63.8%, 56.7% at the floorplan) the bound passes; the
masq database fails the check on its missing read chain funnel. The check was seen to fail on the ECO database of
run base_route_12 with ``tests/cases/outline_low_start.txt``, a report whose cell area gives a 41.8% start (``FAIL
utilization 56.4% is outside 45% to 53.8% (12 points over the start)``), with ``tests/cases/outline_unparsed.txt``,
whose line with a unit after the figure is not parsed (``FAIL unparsed line``), and without a report (``FAIL no
floorplan report``), each with exit status 1.

Pin comparison
--------------

``scripts/compare_pins.tcl`` (``make compare_pins``) reads two final databases, by default ``build/base/final.odb``
and ``build/masq/final.odb``, and compares every pin by name, supply pins included: direction, signal type, and each
shape with its layer, box and placement status. It prints each difference and fails on any, on a pin that only one
database has, and when a database is missing. It was seen to fail on a copy of the final database of run base_route_01
in which ``net_rx_tdata[0]`` was moved 0.384 um along the west edge (its pin made again with the shifted box by
``odb::dbBPin_create`` in a scratch OpenROAD session, copy not kept), with ``FAIL net_rx_tdata[0] has PLACED M6
(0.000 126.656 0.069 126.688) in build/base/final.odb, PLACED M6 (0.000 127.040 0.069 127.072) in ...``. It also
failed on a copy with ``svc_tx_tlast`` set to FIRM, and on a masq floorplan database, which has no supply pins yet
(``FAIL VDD is only in build/base/final.odb``). It passed on a plain copy (1,285 pins) and on masq databases at the
grid and global placement stages built from a stand-in patch. No masq final database exists yet.

``flow/base_outline.tcl`` writes the base outline that the masq floorplan is keyed to. It stops with an error when
the base database is missing (``no base database /tmp/none.odb``, exit status 1), when the file is not a database,
and when the database has no macro or no signal pin shape; the last was seen on a copy of the base floorplan database
with every signal pin's shapes removed (``/tmp/nomacro.odb has 8 macros and 0 pin shapes``, copy not kept). On the
base grid database of run base_route_03 it wrote 8 macros and 1,283 pin shapes.

ECO swap checks
---------------

The ECO stage's Vt repair (``flow/eco.tcl``, ``ECO_REPAIR=vt``) stops when the repair added, removed or moved a cell,
when a swap changed a cell's size or a pin's shapes, and when a net of two or more pins has no wires after the swaps
are made on the copy of the routed database. ``ECO_CHECK_TRIAL`` feeds it a bad input. On the routed database of run
base_route_04, in build folders of their own (not kept):

.. code-block:: text

   ECO_CHECK_TRIAL="swap fanout8061 BUFx4_ASAP7_75t_SL"
   Error: eco.tcl, 165 ECO: fanout8061 went from BUFx2_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL, of another size

   ECO_CHECK_TRIAL="unwire _10122_"
   ECO: 86 cells swapped to another Vt, each with the same size and pin shapes (reports/13_eco_swaps.txt); 1 nets of
   two or more pins without wires after the swaps
   Error: eco.tcl, 169 ECO: 1 nets lost their wires in the swaps

Without a trial the same database gave 86 swaps and no net without wires. The checks for added, removed and moved
cells and for a pin whose shapes differ have not been seen to fail on a bad input.

The ECO steps of ``mk/eco.mk`` carry checks of their own. ``flow/eco_lead.tcl`` stops when a
macro clock pin is not on a net of its own buffer, when a swap on the clean copy changes a cell's size or a pin's
shapes, and when a net loses its wires; ``flow/eco_rebuffer.tcl`` stops on a slew report line it cannot read, on a
clock or port net over the limit, on wires that do not join a net's driver to a sink, and when no free span lies
within 20 um of a split point. ``flow/eco_rebuffer_route.tcl`` checks its input before it routes: each net of
``reports/13_eco_rebuffer_nets.txt`` must have guides and no wires, and those nets must be all the nets without wires.
It was run on the rebuffered database of run masq_route_08 in a build folder of its own (not kept) with two bad lists:

.. code-block:: text

   the list without its last net (eco_rebuffer_net_4)
   Error: eco_rebuffer_route.tcl, 37 ECO rebuffer route: nets without wires are 8, not the 7 listed

   the list with a routed net added (net9024)
   Error: eco_rebuffer_route.tcl, 23 ECO rebuffer route: net net9024 should have guides and no wires

``flow/eco_lead.tcl`` was run on a copy of trial masq_route_08e's input in which tag RAM 0's read clock pin had been
moved from its buffer's output to that buffer's feed (``clock_trunk_1594_out``, five pins; copy not kept):

.. code-block:: text

   Error: eco_lead.tcl, 82 ECO lead: u_hcache_tag.u_tag_ram_0.u_sram/rclk is not on a net of its own buffer

The other checks of the ECO steps (a swap that changes a cell's size or pins, a net that loses its wires, the
rebuffering step's own stops, among them the stop on a net whose wires hold a piece that its driver does not reach,
and the route step's check that each net of ``reports/13_eco_rebuffer_takeoff.txt`` is a routed net of its input)
have not been seen to fail on a bad input.

Barred-cell check
-----------------

``scripts/check_barred.tcl`` (``make barred``) fails on any instance of a barred master (``DONT_USE`` in the
Makefile) other than the scan flops and clock gates that the netlist brings, and it leaves fill and tap cells out
(the fill cell ``FILLERxp5`` matches ``*xp*``). ``make signoff-revision`` runs it on the
final database and CI on the globally placed one. ``make barred-fault`` swaps one inverter of the database to its
``INVxp67`` twin (``tests/cases/barred_fault.tcl``) and requires the check to fail on the copy. On a copy of the
base's ``5_pdn`` of run base_route_15 it gave::

   BARRED CELLS FAIL: 1 of 52866 instances in /tmp/bt/f.odb are of a barred master
   _47295_ (INVxp67_ASAP7_75t_R)

and it stops with an error on a missing database or an empty ``DONT_USE_CELLS``. Before fill and tap cells were left
out, it failed on the final database of run base_route_15 with 20,370 ``FILLERxp5`` cells.
