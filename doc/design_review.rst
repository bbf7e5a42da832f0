Design review
=============

The plan was reviewed before design work began. Each fault below was shown on a concrete case worked through the plan,
and the plan was fixed before the RTL was written. Rows R1 to R10 come from the first review of the plan, rows S1 to
S6 from a second reading of the fixed plan, and rows D1 to D3 are a design choice in the strip path and two faults
found in the RTL at its ports. Rows C1 to C5 come from a review of the closure plan that followed the first full
pass and of the masq plan. Rows Q1 to Q10 come from a review of the masq plan, worked by hand through its cycle
tables. Rows P1 to P7 come from a review of the static row copies at the pin channels (plan, Static row copies),
which found no fault and seven points to state or to measure. Rows G1 to G7 come from the case analysis that went
with the SID address words and counters kept outside the register file (plan, Remote registers), and rows F1 to F15
from a fresh review of that change by a reviewer who read only the specification and the plan's Units and Register
ring sections. Rows K1 to K7 come from a fresh review of the read chain funnel and the link cells' padding (plan,
Macro row) by a reviewer who read only the specification and that part of the plan. Rows M1 to M5 are the findings of the Murphi models of the header cache. ``make model`` checks the rules as
the interface note now states them, with M1 to M3 adopted, and ``make model-mutants`` checks that the first rules and
each rule left out give their counterexamples.

Severity is high when a packet, a header or a ring access can be lost, corrupted or never finished, or when the block
cannot be built as planned. It is medium when the block works but a replacement choice, a lookup or a physical margin
is worse than the specification asks.

A coverage entry marked planned has not run yet, and one marked done has passed. The testbench runs marked done
passed on the RTL at commit 82dd91a, as the verification note records, the unit benches at the commits of their
units, and the Murphi models in their latest ``make model`` and ``make model-mutants`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 35 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Dynamic packets of 192 bytes arrive back to back. The learn of packet A is decided about 12 cycles after its
       first beat (inner hash, tag read, victim choice), but the header of packet B is complete by cycle 10, so a
       single posted buffer loaded from the input loses every second learn with no bank conflict at all.
     - Every header stays staged until its learn is decided (see D1). The posted buffer was loaded from the staging
       in the decision cycle and written to the banks in the next cycle. Since commit 63eb269 the banks are written
       in that next cycle straight from the capture slot that the decision selected, and the posted buffer is gone.
     - Strip unit bench, done (see D1). Testbench run ``learn_back_to_back``, done: 96 flows with 64, 96 and 192-byte
       headers back to back, no learn drop, and every flow restored byte-exact.
   * - R2
     - high
     - A restore hits way 1 in cycle 4 and reads bank 0 in cycle 6, or much later while ``net_tx`` is held. A learn
       that takes way 1 as its victim writes the banks in between, and the packet leaves with the header of another
       flow. The same entry is also broken by a learn and a restore lookup of one set at the same edge, and by a ring
       write of a pinned entry between the victim choice of a learn and its write.
     - A set scoreboard holds the set from the restore key to the last bank read of that restore, and a learn whose
       way is held is dropped and counted (narrowed in S2). The tag RAM returns the old word when one edge reads and
       writes a set, and the tag pipeline bypasses the written word to a read of that set at that edge or the next.
       A tag write to a set cancels the victim choice and the aging write-back of every operation on that set that
       has read but not yet written.
     - Murphi tag pipeline model, done: ``make model`` finds no error in 1,794,656 states, and ``make model-mutants``
       gives a counterexample without the bypass, the learn cancel or the scoreboard. Cache unit bench
       (``tb/unit/cache/run``), done. Testbench runs ``same_set`` and ``bank_conflict``, done: learns and restores of
       one set under ``net_tx`` backpressure, a learn against a held way swept over 9 points after the lookup, and
       learns against a full restore stream, all checked byte-exact.
   * - R3
     - medium
     - Aging reads set 21, way 1 at age 14, at the edge a learn writes way 1 with age 0, and then writes back age
       15, so the new entry is aged out at the next visit. Ages also cannot order two ways used within one aging
       pass, so a victim chosen by age is not the least recently used.
     - Any tag write to the set inside its window cancels the aging write-back. One LRU bit per set, held in flops,
       names the victim.
     - Murphi models, done (the mutant without the aging cancel fails). Cache unit bench, done. Testbench run
       ``lru_aging``, done: F3 evicts F2 after a hit on F1, with aging off and running, and aged entries are counted.
   * - R4
     - high
     - A 112-byte static header over the 32-bit ring takes 28 writes, about a microsecond. The banks have no write
       mask, so the header must be staged whole, and a commit that meets a restore read is dropped after the ring
       has been told that it succeeded. Returning packets of a static interface also spread over the 128 sets by
       hash and miss.
     - One 256-bit row register is loaded over the ring and written as one beat by each ``ROW`` command, which waits
       for a free bank cycle and is never dropped. A rewrite uses the other way of the set. ``BEGIN`` reserves it,
       the rows are written into it, and ``END`` makes it a valid pinned entry and invalidates the old way in the
       same cycle. Each command is acknowledged only when it has been carried out. The static key is the interface
       with a zero hash, in set ``i``.
     - Cache unit bench, done. Testbench run ``static_rewrite``, done: ten rewrites and a ``REMOVE`` under full
       restore traffic with random ``net_tx_tready``, every packet with exactly one header, whole, and no miss before
       the ``REMOVE``.
   * - R5
     - medium
     - Two IPv6 flows from one source to ``::20`` and ``::21`` on port 443 hash alike from the first inner beat
       alone, share one entry, and each gets the header of the other.
     - The hash covers the flow fields of the first two inner beats (addresses, protocol or next header, ports) and
       leaves out TTL, hop limit, checksums, lengths and ECN. The restore key waits one cycle more for beat 1, and
       the first output beat comes in cycle 9 of the budget, within the bound of 11.
     - Testbench run ``flows``, done: the two flows and an IPv4 pair, each restored with its own header, within the
       latency bound.
   * - R6
     - high
     - ``svc_tx_tready`` falls in cycle t while beat B is on the pins. Logic that sees only a registered copy of
       ``tready`` loads beat C at edge t+1, so B is lost and ``tdata`` changes while ``tvalid`` is held. ``net_tx``
       has the same fault.
     - Each raw ``tready`` input drives only the hold enable of its output register and skid entry beside the pins.
       The rest of the pipeline sees the registered copy inside ``rsfp_axis_skid``.
     - Strip and cache unit benches, done. Testbench run ``backpressure``, done: 260 packets each way with random
       ``tready`` and input gaps, and the AXI4-Stream protocol checks on both outputs in every run.
   * - R7
     - high
     - The tag RAMs keep their power-up and scan contents. About 8 of the 128 sets come up with two valid pinned
       ways, where learns fail for ever, a restore can hit a random entry, and a four-state simulation shows X on
       ``net_tx_tvalid``.
     - After every core reset a clear walk writes valid 0 and pinned 0 into all 128 sets of both tag RAMs, which
       takes 128 cycles. Both inputs and all ring writes are held off until it ends, and the interface note states
       it.
     - Four-state Icarus run of the top from X-filled SRAM models (``scripts/xcheck``), done: no control output is
       unknown after both resets at their minimum lengths, the clear walk, each reset alone and a packet into each
       input, and the run fails on a register block whose ``CONTROL`` has no reset. RTL simulation is X-optimistic at
       branches, and Verilator starts the tag RAMs at zero. Sign-off's gate-level runs of the testbench on the
       synthesised and the final netlist from three random starts and from all ones pass (run base_route_01, after
       its ECO), as do ``scripts/xcheck --netlist`` and the scan shift check on the final database. A shift followed
       by reset and traffic has not run.
   * - R8
     - high
     - A core reset during beat 4 of a 10-beat packet stops both outputs without ``tlast``. The sender resumes with
       beat 4, which the block takes as a new header, and the ring node cannot tell that the core is in reset
       without a second crossing.
     - After a core reset an input discards the tail of a packet that was open (refined in S3). A ring-controlled
       enable closes the inputs at a packet boundary before a planned reset (refined in S5). The core reset state is
       synchronized into ``ring_clk`` as the second listed crossing, and the node answers with status 1 while the
       core is not ready. The core takes a request only after it has seen the request low since its reset ended.
     - Testbench runs ``reset_core``, ``reset_ring`` and ``reset_both``, done: each reset alone in mid-traffic and
       swept over a ring access at its minimum length, both together, and an access right after each reset (for a
       ring reset, at the third ``ring_clk`` edge after the rise).
   * - R9
     - high
     - At 7,000 um2 of cells, 50% utilization at 1.6:1 gives a core 223.9 um wide, but the macros alone take
       207.9 um, and channels that hold read registers and hold buffers need about 9 um each, about 243 um in all.
     - The channels carry pin escape only. Bank read data goes over one shared AND-OR bus to the west splice
       register, and hold delay is placed at the launching end in the band. The row then needs about 225 um, or
       227.7 um with the channel widths of the floorplan script. The first synthesis reports the cell area against
       the row width that global route needs before anything is changed.
     - First synthesis and placement (run base_place_01), done: 9,421 um2 of cells with scan flops give a core
       240.6 um wide at 50% and 1.6:1, 12.9 um more than the 227.7 um row, and placement reached 49.9%. The first
       global route (run base_route_01) confirmed the channel width for pin escape, but the bands overflow on their
       horizontal layers (M4 median 129% in the north band), which is open.
   * - R10
     - medium
     - Three hold buffers an input meet the macros' 50 ps hold only if each macro clock arrives within about 12 ps
       of its launching flops. A tree built by the stock flow can place a macro clock 150 ps away from them, which
       would need about 14 buffers a pin.
     - The macro clock pins are disconnected before the tree is built and hung on the leaf branches of the
       registers that launch into them, with their arrival 30 to 50 ps ahead. A script of the project's own is to
       measure the lead.
     - Clock tree run with the skew script (run base_route_01). The pins are hung on ungated ``core_clk`` nets by
       arrival, since most launching registers sit behind clock gates. After hold repair the lead is -6.3 to
       +42.9 ps at the slow corner and -32.3 to +20.5 ps at the fast corner, and 10,867 hold buffers went in,
       against 115 to 127 ps of register skew. Open: the lead is to be set at the fast corner after hold repair.
   * - S1
     - high
     - While a static header is being written into a way, a dynamic learn that misses in the set takes that way as
       a free way or as its victim and overwrites rows already written, so ``END`` validates a mixed header.
     - ``BEGIN`` writes the way reserved (valid 0, pinned 1). Until ``END`` a reserved way never hits, is never a
       victim and is never aged.
     - Murphi models, done (a learn or aging write to a reserved way is an error in both, and ``make model`` passes).
       Testbench run ``static_rewrite``, done.
   * - S2
     - high
     - Steady restore traffic to one set keeps the whole set held by the scoreboard in every cycle, so a static
       ``BEGIN`` or ``ROW`` to that set waits for ever and its ring access is never acknowledged.
     - A restore holds the whole set only until its tag read resolves, and after that only the way that hit, until
       its last bank read. A miss releases the set at once. A static write to the other way then waits only for the
       lookups already under way (narrowed again in M1 and M2).
     - Murphi models, done: the rule as written here fails the bounded-wait assertion (kept as a mutant), which led to
       M1 and M2. Testbench run ``static_rewrite``, done, with ``ROW`` and ``END`` acknowledged under a stream of
       misses to their set.
   * - S3
     - high
     - After a core reset, a one-cycle gap in ``tvalid`` in the middle of a packet ends the discard, and the tail of
       the packet is taken as a new packet. A sender that held the first beat of a new packet through the reset
       loses that beat, because a rule based on ``tvalid`` cannot tell a new packet from a tail.
     - Each input keeps a packet-open bit, set by a beat without ``tlast`` and cleared by a beat with ``tlast``. A
       core reset alone keeps the bit, and only a reset of both domains at once clears it. After a core reset an
       input discards beats through the next ``tlast`` only when the bit is set.
     - Strip and cache unit benches, done. Testbench runs ``reset_core`` and ``reset_both``, done: tails discarded and
       counted after a core reset, nothing discarded after both.
   * - S4
     - high
     - A reset that is asserted asynchronously but used by synchronous-reset logic reaches its flops on different
       clock edges, so part of a pipeline or state machine enters reset a cycle before the rest and can act on
       state that is half cleared.
     - ``rsfp_reset_sync`` synchronizes assertion as well as release, with flops that have no asynchronous clear.
       The minimum reset lengths include its two-cycle delay.
     - Testbench runs ``reset_core``, ``reset_ring`` and ``reset_both`` at the minimum lengths, done. The sign-off
       crossing check passes on the final netlist of run base_route_01, done.
   * - S5
     - high
     - The planned core reset closes both inputs together. Dynamic packets still in the service come back after
       their headers have been removed by the clear walk, and are lost.
     - Each input has its own enable in ``CONTROL``. Software closes ``net_rx`` first, keeps ``svc_rx`` open until
       the service has returned every packet, and then closes it. Both enables reset to closed.
     - Testbench run ``reset_core``, done: the planned reset with both inputs closed and drained loses no packet.
   * - S6
     - high
     - After a ring-only reset the node raises a new request while the core is still carrying out the access from
       before the reset. The acknowledge of the old access then completes the new one, with the wrong read data or
       a write that was never done.
     - When the synchronized request falls during an access, the core finishes that access without acknowledging
       it and takes a new request only after that.
     - Ring unit bench (``tb/unit/ring/run``), done. Testbench run ``reset_ring``, done: the reset swept over 14
       points of a write or read, each followed by an access at the third ``ring_clk`` edge after the rise.
   * - D1
     - medium
     - The planned strip delay line of about 12 beats loads the posted buffer at the learn decision, but the
       decision cycle moves with the header length and with gaps in the input, so the load needs a variable-position
       select of 1,536 bits.
     - Header capture slots of 6 x 256 bits at the banks, used by packets in turn. Each slot is written once per
       packet, beat by beat as its header arrives, through its own clock gates, and an AND-OR select with one
       registered one-hot select copy per 32-bit slice loads the posted buffer. The delay line would shift all of
       its 3,072 flops every cycle and need a select over about eight positions, about 10,000 cells more. Two slots
       were not enough. A three-beat packet holds its slot through the cycle of its learn handshake, so the packet
       two places behind waited one cycle in the input register, and ``header_pairs`` counted 33 stall cycles in
       3,873 beats. A third slot was added at commit d66e901, where ``make synth`` gives 58,340 cells against
       58,071 with two slots.
       Freeing the slot in the handshake cycle would also keep entries whole, because the posted buffer takes the
       old slot at the edge that writes the new beat 0. It was not chosen, because it puts ``learn_ready`` into
       the input hold and the header bus enables, and a learn delayed by a restore lookup would stall again.
       Commit 63eb269 removed the posted buffer (2,997 cells): the banks sample the slot at the same edge at which
       the next packet's beat 0 can first reach it, so the slot is still freed at the handshake.
     - Strip unit bench (``tb/unit/strip/run``), done at commit 07f1348: three-beat packets back to back at every
       header length from 64 to 88 bytes take 325 cycles for 325 beats with learns answered at once or two cycles
       late (360 and 399 with two slots), and the R1 profile of 96 back-to-back dynamic packets takes 512 cycles
       for 512 beats, also with every learn three cycles late (558 with two slots), no learn lost. Testbench runs
       ``header_pairs`` (no stall cycle), ``learn_back_to_back`` and ``workload`` (256 Gb/s on both paths), done at
       commit 07f1348.
   * - M1
     - high
     - A flow in way w keeps sending short restore packets under ``net_tx`` backpressure, and each new restore hits
       w before the previous one has read its last bank. The way is never free, so a ``BEGIN`` that waits for it,
       and the whole static write with it, never ends.
     - ``BEGIN`` does not wait for the hold, since it writes only the tag and a reserved way never hits. ``ROW``
       waits only for the restores that hit the way, which all looked up before the ``BEGIN``. Adopted in the
       interface note and the RTL.
     - Murphi models, done: ``make model`` passes and the first rule, kept as a mutant, gives the counterexample.
       Testbench run ``static_rewrite`` (scenario C1), done.
   * - M2
     - medium
     - One-beat restore packets that miss register a key of set i in every cycle. The whole-set hold from key to
       tag read then covers every cycle, and a ``ROW`` into set i never ends.
     - Static commands wait only for restores that hit their way. The same-edge bypass already gives a lookup the
       reserved word. Learns still treat the whole set as held and are dropped and counted. Adopted in the
       interface note and the RTL.
     - Murphi tag pipeline model, done, as for M1. Testbench run ``static_rewrite`` (scenario C2), done.
   * - M3
     - medium
     - The static key ``{i, 0}`` in set i is also the key of a dynamic flow of interface i whose 32-bit hash is i.
       Once that flow is learned, ``END`` leaves two valid ways with one key. A static lookup can then get the
       learned header, and a dynamic lookup gets the static header while the interface's ``STATIC_IFACE`` bit is
       still clear.
     - The lookup compare includes the pinned bit. A static lookup matches only pinned entries and a dynamic lookup
       only unpinned ones. A learn updates only a dynamic entry and is dropped when its key equals a static
       entry's. Adopted in the interface note and the RTL, where the restore lookup passes the static-key flag to
       the tag compare.
     - Murphi messages model, done, as for M1, and its mutant without the learn drop gives its counterexample.
       Cache unit bench, done. Testbench run ``headers`` (scenario C3), done, and its learns of the static key,
       passed on the RTL of commit ebf387c.
   * - M4
     - low
     - A victim rule of "the LRU way unless pinned or reserved, else drop" drops a learn when the LRU bit names the
       static or reserved way and the other way holds a dynamic entry.
     - The learn takes the other way when the LRU way is pinned or reserved and the other way is neither, as the
       interface note states. The RTL follows the interface.
     - Murphi tag pipeline model, done (the variant with the drop rule fails). Testbench run ``headers`` (scenario
       C4), done.
   * - M5
     - info
     - With the same-edge bypass, the learn cancel and the scoreboard in place, the bypass of a word written at
       the following edge changes no result, and with both bypass edges the learn cancel changes none.
     - None needed. Either rule, but not both, can be left out if the tag compare path needs the time.
     - Murphi tag pipeline model variants, done (1,831,088 states without the second bypass edge). Scenarios C5 and
       C11 need a tag operation at one exact cycle and are not aimed at by the testbench.
   * - D2
     - medium
     - ``svc_rx_tready`` was the AND of the input skid's ready flop and the input enable flop, so the port did not
       come from a flop as the plan requires, and the gate added delay to the sender's path.
     - ``svc_rx_tready`` is one flop that predicts the skid's room, with the enable folded into its next value, as
       on ``net_rx``.
     - Testbench, all twelve runs, done. Cache unit bench and ``scripts/xcheck``, done.
   * - D3
     - high
     - ``net_rx_tready`` fell one edge after the synchronized core reset rose, so a beat could be accepted in the
       first cycle in which the strip logic was in reset, against the rule that no port accepts a transfer while
       the logic behind it is in reset.
     - ``rsfp_reset_sync`` gives a copy of the reset one cycle later. The core logic takes that copy, and both
       ``tready`` flops fall on the earlier one.
     - Testbench runs ``reset_core`` and ``reset_both``, done (they check ``tready`` against reset). No run aims at
       the exact first cycle.
   * - C1
     - high
     - The closure plan loaded the posted buffer from the strip bus as it passes the banks, but after the rotator that
       bus carries only bytes from ``HL`` on. With raw input beats sent east instead, two back-to-back 224-byte
       dynamic packets give A's entry B's beats 0 and 1 with A's beats 2 to 5, because A's learn writes at cycle 11
       while B's beats pass banks 0 and 1 at cycles 9 and 10.
     - Header beats go east on a 256-bit header bus of their own. Both capture slots and the posted buffer sit at
       the banks, beat b at bank b, the two header edits are made at banks 0 and 1, and the learn selects a whole
       header.
     - Testbench run of back-to-back dynamic packets at every header length up to 192 bytes, with each flow restored
       byte-exact afterwards, planned. Demand trace before and after (``runs/base_trace_01.rst``), planned.
   * - C2
     - high
     - A masquerading packet of 150 bytes with a 192-byte header must be dropped as shorter than its header. With its
       first beat held for one cycle it leaves in cycle 5, before its last beat arrives as beat 4, and goes out short
       or without ``tlast``.
     - A masquerading packet leaves only after every rule of its path has been decided, at the beat that holds byte
       ``HL`` or an earlier last beat. On strip its beats wait in a five-entry beat buffer between the rotator output
       and the transit register, and a drop rewinds the buffer. On restore they wait in the packet FIFO, and the
       verdict is applied where a slot pops the FIFO. The first beat is valid in cycle ``h + 4`` on strip and
       ``max(h, 5) + 4`` on restore, 10 cycles each for a 192-byte header (``doc/plan.rst``, Pipelines).
     - Model cases and the schedule of the cycle tables (``tb/unit/masq_model/run``), done at commit c56b8d5. Masq
       testbench runs with each strip and return rule failing at its latest beat, and the latency figure with a
       192-byte header, planned, and open until they run on the masq RTL. Strip and cache unit benches on the masq
       RTL, done at commit 5b85d1d: each rule at its latest beat, every header length alone, 10 cycles at ``HL`` 192
       on each path.
   * - C3
     - medium
     - One band against the south edge gives 67.2 um of band, the height of the two bands together, so the same
       tracks for the same demand. MX keeps the pins on the west edge, so the facing pairs would be lost or need six
       channels (243.3 um, wider than the core).
     - One band is tried only if the demand trace shows nets that it shortens, with B1, B3, B5 in MX and B0, B2, B4
       in R180.
     - Demand trace (``runs/base_trace_01.rst``), done: it showed no nets that one band would shorten, so one band
       was not tried. Run base_groute_03 then found that the bands' apparent deficit came mostly from CUGR leaving
       M2 unused; with M2 in use the bands are over capacity only in their middle 120 um.
   * - C4
     - medium
     - The closure plan counted 1,300 free M6 tracks over the macro row. The straps, the 0.3 adjustment and the
       first pass's use leave about 400, against 586 transport wires and the clock trunk.
     - Transport over the row is judged after the bank-side staging, with the free tracks counted from the
       congestion map, restore transport first. The M6 straps over the row stay.
     - Row congestion before and after, done: the strip stages anchored east of the tag RAMs raised the row's M6
       median from 18% to 32% (``runs/base_groute_02.rst``, map ``base_groute_02_congestion_M6.png``). With M2 in use
       the same option raised the overflow (1,466 to 1,626) and left the row's M6 at 16% (``runs/base_groute_03.rst``),
       so the flow leaves it off and the restore transport was not moved.
   * - C5
     - medium
     - The planned-size paragraph read the locked ``cells`` as a bare ceiling and dropped the project row, so the gap
       to the specification's estimate of 47,000 cells as placed would go unrecorded.
     - The planned size is about 57,700 synthesized cells for base and 62,300 for masq, with the tree and buffers on
       top, in ``doc/plan.rst``. The gap is stated in the README and kept as the project row ``limits_cells`` in
       ``signoff/pending``. ``cells`` stays at twice the estimate, as the size check's ceiling.
     - README size row and ``signoff/pending``, done at commit 78ae7d8, and kept at each landing.
   * - Q1
     - high
     - Masquerading returns of 65 bytes with ``HL`` 64 arrive back to back. Beat 2, which holds byte 64, leaves the
       input slice in cycle 3, but the descriptor is queued only at the end of cycle 4, so the length result has no
       entry to go to, or lands in another packet's. The verdict stays open, slot 0 is cancelled again and again,
       the FIFO fills and ``svc_rx_tready`` stays 0. Every ``HL`` from 64 to 88 fails the same way, and from 96 to
       120 the result comes on the queueing edge itself.
     - The length result travels with the packet in the lookup's key and resolve registers and is merged into the
       descriptor as it is queued, on the queueing edge too. A later result is written into the entry queued last,
       which is always the packet's own.
     - Schedule check (``tb/unit/masq_model/run``), done at commit 4c0c960: 65-byte returns at ``HL`` 64 and 97-byte
       returns at ``HL`` 96 back to back leave at latency 9 without output gaps, and the old rule hangs. Masq
       testbench run of back-to-back minimum returns at every ``HL`` from 64 to 120, planned. Cache unit bench, done
       at commit 5b85d1d: 12 minimum returns back to back at every ``HL`` from 64 to 120, without an output gap or an
       input stall.
   * - Q2
     - high
     - A masquerading return of 150 bytes with ``HL`` 192 ends in beat 4, but slot 0 waits for beat ``h - 1``, beat
       5, which never comes. The path hangs, or, if the rule is read as a FIFO count, the drop waits for the next
       packet and ``STATUS`` bit 1 never rises, so the planned reset sequence blocks. Every return with ``HL`` of
       128 or more that ends in beats 2 to ``h - 2`` fails, and a Hdr Ext Len above 18 gives ``h`` up to 65.
     - Slot 0 is issued as soon as the descriptor is at the queue head, whatever the verdict, and an open verdict
       holds it at stage 2 (Q9). A descriptor that is already a drop gets discard slots at once. ``h`` is used only
       in the lookup and only from a Hdr Ext Len of at most 18.
     - Schedule check, done at commit 4c0c960: the 150-byte return, drops that end in beats 2 and 3 between passes,
       and a Hdr Ext Len of 255; the old rule hangs. Masq testbench run with returns that end in every beat before
       beat ``h``, followed by passes and a ``STATUS`` read, planned. Cache unit bench, done at commit 5b85d1d:
       returns at ``HL`` 192 that end in beats 2 to 5 between passes and a Hdr Ext Len of 255, then the restore idle
       bit with the input closed.
   * - Q3
     - high
     - A masquerading return of exactly 192 bytes with ``HL`` 192 has slots 0 to 2 issued with credits before stage
       2 finds the drop. The slots become discard slots and never reach the output slice, where credits return, so
       three of the four credits are lost and ``net_tx`` sends one beat in four cycles from then on. A second such
       drop takes the last credit and stops the path.
     - A drop at stage 2 returns the credits of the packet's slots in stages 0 to 2 in that cycle, and the packet's
       later slots are discard slots that take no credit.
     - Schedule check, done at commit 4c0c960: two 192-byte returns at ``HL`` 192 before passes, and returns of
       exactly ``HL`` 120 between passes, with every credit back at the end; the old rule hangs with four credits
       out. Masq testbench run of returns exactly ``HL`` long followed by line-rate traffic, planned. Cache unit
       bench, done at commit 5b85d1d: two 192-byte returns at ``HL`` 192 and a 120-byte one at ``HL`` 120 before 65-byte
       returns without an output gap, and every credit back after each drain.
   * - Q4
     - high
     - A 65-byte masquerading return (``HL`` 64, SL 0) meets ``net_tx`` backpressure. Slot 0 takes the last credit
       and slot 1 is issued two or more cycles later, so the beat 1 splice, fixed at one cycle after beat 0's, finds
       no slot in stage 3. Beat 1 leaves with its received bytes 32 to 39, and the destination is half old and half
       new, with no counter to show it.
     - Each slot carries a splice tag through stages 0 to 3, and beat 1 is spliced at stage 3 of the slot tagged
       for it. The segment register still holds the packet's segment then.
     - Schedule check, done at commit 4c0c960: the case, and 35 variants with ``net_tx`` held to cycles 8 to 32
       behind returns of 96 to 224 bytes, every output beat checked for its splice; the old rule leaves beat 1
       unspliced. Masq testbench run with random ``net_tx_tready`` and every SL, byte-exact, planned. Cache unit
       bench, done at commit 5b85d1d: ``net_tx`` held 8 to 32 cycles behind a return of 96 to 224 bytes with a 65-byte
       SL 0 return behind it, byte-exact, 25 runs.
   * - Q5
     - high
     - A 65-byte masquerading packet (``HL`` 64) has ``net_rx_tvalid`` low in cycle 1. R takes beat 0 in cycle 2,
       the cycle after it was consumed, while I is empty, so destination bytes 24 to 31 are wrong. B decides the
       buffer write in cycle 3, before it has loaded beat 1, so beat 0 leaves with the wrong destination or not at
       all, and the packet goes out 32 bytes short.
     - R takes masquerading beat ``k`` from P in the cycle in which beat ``k + 1`` is consumed, and the last beat
       in the cycle after it was consumed, which is the base rotator's load rule. The write of beat 0 is decided in
       the cycle C loads. Without gaps this gives the plan's cycle tables.
     - Schedule check, done at commit 4c0c960: the case, every second packet late in a back-to-back stream, and 1 to
       4 idle cycles before every beat at every ``HL``; the old rule loses beat 0. Masq testbench run with random
       ``net_rx_tvalid`` gaps on masquerading traffic, byte-exact, planned. Strip unit bench, done at commit 5b85d1d:
       1 to 4 idle cycles before every beat up to ``h + 1`` at every ``HL``, alone and with packets behind,
       byte-exact, 632 runs.
   * - Q6
     - high
     - SID 0 is a valid dynamic SID, and its masquerading bit is written at the end of cycle 1 of a packet to it.
       Stage A saw no masquerading SID, so R does not take beat 0, but B and C find SID 0 masquerading, and the packet
       leaves without its first 32 bytes. That breaks the binding rule that a packet accepted before a write gets
       the old or the new binding whole. The reverse change is harmless.
     - Stage A marks nothing and R takes beat 0 of every packet. The parser reads the valid, static, masquerading
       and interface fields of every SID in one cycle, at the C load (the base reads the valid bits at the B load),
       and every choice that depends on them comes from that read. The plan gives the cycle of every read.
     - Schedule check, done at commit 4c0c960: the write and its reverse at the end of every cycle from -1 to 10 of
       a packet, at every ``HL``, 144 runs, and four random mixes with about 20 writes each; the old rule loses beat
       0. Masq testbench run with ``SID_CTRL`` writes swept over a packet, each packet checked whole under one
       binding, planned. Strip unit bench, done at commit 5b85d1d: the masquerading bit written at each of 12 edges from
       the acceptance of beat 0, both ways at every ``HL``, each packet whole under the binding read at its C load,
       408 packets.
   * - Q7
     - low
     - The plan did not say where counters 16 to 18, and ``RESTORE_TX_PACKETS`` for masquerading packets, count.
       Mixed points, such as a masquerading return counted at stage 2 and a hit at the output slice, can give one
       counter two events in a cycle, and only ``INPUT_DISCARDS`` takes two.
     - ``STRIP_MASQ`` counts with ``STRIP_TX_PACKETS`` at the last beat on ``svc_tx``, and ``RESTORE_MASQ`` with
       ``RESTORE_TX_PACKETS`` when the last beat enters the ``net_tx`` output slice, each from a kind bit carried
       with the beat. Strip drops count at the fire and ``RESTORE_MASQ_MALFORMED`` when slot 0 of a drop leaves stage
       2, so each counter takes one event a cycle at most. The interface note says that each pair counts in one
       cycle.
     - Masq testbench counter checks after every run, planned. The schedule check does not model counters. Strip
       and cache unit benches, done at commit 5b85d1d: the events of counters 16 to 18 against the packets sent and
       dropped. They do not check that each pair counts in one cycle.
   * - Q8
     - low
     - The size table counted 900 cells for the restore segment port, but its 16:1 select of 128 bits alone is about
       1,150 cells, and about 1,400 with the segment register and the splice. Counters 16 to 18 come to about 420
       cells, not 350.
     - The estimate is restated with these rows and the fixes above, 5,330 cells with 1,904 flops, so the masq
       revision comes to about 63,000 synthesized cells rather than 62,300.
     - Masq synthesis, planned. The planned size under Units and Targets and in the README still reads 62,300.
   * - Q9
     - low
     - The masquerading Timing of the interface note said that a packet that is sent always ends with ``tlast``,
       while the Resets table says that a core reset ends open packets without it. The latency bounds were also
       given without saying that they assume back-to-back beats. A masquerading packet cannot leave before beat
       ``h``, so idle input cycles before it delay the packet, and on restore the cancel and reissue of slot 0 added
       up to two cycles more, 13 for a 1-cycle gap at ``HL`` 192. The schedule check found that it also passed them
       on: a 65-byte return behind that packet, with its own beats back to back, took 12 cycles.
     - The Timing wording adds "except when a core reset ends it", and the Performance rows and the Timing paragraph
       say that the bounds assume back-to-back beats. An open verdict now holds slot 0 at stage 2 instead of
       cancelling it, so ``g`` idle cycles delay the packet by ``g`` cycles at most and the packets behind it keep
       the bound.
     - Schedule check, done at commit 4c0c960: 1,600 runs with 1 to 4 idle cycles before every beat, each packet
       within its table plus its own gap, and the 65-byte return behind a late beat 6 at ``HL`` 192 within 11; the
       cancel gives 12. Masq testbench latency figures with and without input gaps, planned. Strip and cache unit
       benches, done at commit 5b85d1d: idle cycles before every beat up to ``h + 1`` at every ``HL``, each packet
       within its table plus its gap, and the packets behind within 11 cycles (10 on restore).
   * - Q10
     - info
     - Four points were not stated. ``STATUS`` bit 0 must count the strip beat buffer and a held entry, and bit 1 a
       pending verdict. A masquerading restore key must take no scoreboard entry, or learns of its set are dropped as
       held. The strip hash and learn request must take R ahead of the buffer, since from T a dynamic packet behind
       five buffered beats would learn up to five cycles late and hold its capture slot. The buffer's 5:1 and 2:1
       selects sit on the long R to T path, and its flops go into a north band that is already over its horizontal
       capacity, with no timing or congestion estimate.
     - The plan states each point. The R to T paths and the north band's congestion are to be measured on the masq
       placement, and the buffer moves east beside T if either fails.
     - Masq testbench ``STATUS`` checks after masquerading traffic and after drops, planned. Masq placement timing
       and congestion report, planned. Strip and cache unit benches, done at commit 5b85d1d: the strip idle bit
       stays 0 while masquerading beats wait in the buffer, and the restore idle bit rises after short drops.
   * - P1
     - info
     - A ring write to a ``STATIC_ROW`` word while a ``ROW`` waits behind a restore of its way, with a ring reset in
       that window. The register file takes a new access only when idle, so the write waits until the ``ROW`` is
       done, and the copies change three cycles after the bank write at the earliest. The bank gets the old row and
       a read gives the new word.
     - None needed. The interface note's one outstanding request and the finishing of an access across a ring
       reset fix the order.
     - Top-level run with a ``ROW`` held behind a long restore, a ring reset in that window and new words written
       after it, planned.
   * - P2
     - info
     - A ``ROW`` issued with the shortest gap after the last word write. All three copies load at the edge at which
       the acknowledge rises, and the next access needs the whole four-phase handshake, so every copy has held the
       word for many cycles when the bank captures it.
     - None needed. The copy to bank path is an ordinary single-cycle path.
     - Cache unit bench, loading the copies a word a cycle and writing rows, done at commit ea1df7e. A core-level
       run at the shortest gap for each of rows 0 to 5, planned.
   * - P3
     - low
     - The plan said that the copies always hold the same row. Before the first core reset they are unknown, as
       every register is.
     - The plan says that the copies agree from the first core reset on, since they share one enable, one data
       word and one reset.
     - Four-state reset check and reset runs on the new RTL, planned.
   * - P4
     - medium
     - A ring read sees copy 1 only, so a broken enable or data bit of copy 0 or copy 2 shows only through a ``ROW``
       to banks 0, 1, 4 or 5 and a restore of that header.
     - The plan states how copies 0 and 2 are observed.
     - Top-level run writing a static header of ``HL`` 192 with a different row in each bank and restoring it,
       planned. Mutants on the enables and data of copies 0 and 2, planned.
   * - P5
     - low
     - Nothing in the plan said what keeps synthesis from merging the three copies.
     - The plan states that each word of each copy has its own clock gate, which keeps them apart.
     - Flop count of the synthesized netlist, done on the trial of the plan's table (512 flops more).
   * - P6
     - medium
     - The plan's size, utilization, clock tree and scan chain figures still give the single register's values, and
       setup after detailed placement fell from +1.9 to +0.9 ps without the path being named. New paths run from the
       register file to clock gates at the outer channels and through copy 1 to the read multiplexer.
     - The figures are to be taken again from the first full run of this RTL, with the timing of those paths.
     - Full run of the new RTL with synthesis, floorplan check, clock report, scan shift and the named paths, planned.
   * - P7
     - medium
     - The routing gain is shown only on a CUGR trial of the placement, and copy 1 with its 256 flops now sits in
       the patch above banks 2 and 3. Copy 2 was placed over x 179 to 237 um, partly beside the tag RAMs, away from
       its channel.
     - None yet. The plan states that the placer is left to put the copies.
     - Detailed route of the new RTL with the markers in the patch against run base_route_04, planned.
   * - G1
     - info
     - ``STRIP_RX_PACKETS`` counts every other cycle under back-to-back 64-byte packets while the ring reads it. If
       its bytes were taken from the live counter over four cycles, a carry between them would return a value the
       counter never held.
     - None needed. Each group captures the whole word at the edge at which the old read registered it, and the
       bytes are shifted out of that copy.
     - Testbench reads of counters while they count (every run that checks counters), and the ring unit bench's
       read and clear under traffic, done on both revisions.
   * - G2
     - medium
     - A ring reset takes ``ring_request`` low during the four byte cycles. If the register file left the access at
       once, it could take the next request while the groups still shift, and the next read would see a stale byte.
     - The byte cycles always run to the end, and the access then goes idle without an acknowledge, as a static
       command does. A new request is taken only when idle.
     - Testbench run ``reset_ring``, done. A ring reset aimed at the byte cycles, planned.
   * - G3
     - low
     - A core reset during the byte cycles leaves the groups' read words half shifted, and they have no reset.
     - None needed. Every read loads every read word in its execute cycle before a byte of it reaches the read data.
     - Four-state reset check and the reset runs, done. Gate-level runs from random starts, planned.
   * - G4
     - medium
     - ``INPUT_DISCARDS`` counts both inputs, and its group sits with the restore lookup, so the strip input's
       discard event crosses the block to it in one cycle. The same holds for ``register_write`` and the selects
       into each group's clock gates, which used to be local.
     - None needed if timing holds. The event is registered at the group, as the events were in the register file.
     - Setup after detailed placement of the trial, done (+0.83 ps). Timing of these paths on a full run, planned.
   * - G5
     - medium
     - No script holds a group beside its unit. On the trial placement the counter groups stayed in the upper half
       of the north band at x 96 to 208 um, and the output group straddles x = 115 um with 17 crossing nets.
     - None yet. The plan states where the groups were placed.
     - Detailed route of this RTL with the markers in the patch against run base_route_04, planned.
   * - G6
     - info
     - A read of a remote register answers four core cycles later, about 0.4 ``ring_clk`` cycles. The interface note
       gives no access time, so no port behaviour changes.
     - None needed. The plan gives the core's part of an access.
     - Ring unit bench on both revisions, done.
   * - G7
     - low
     - A read of ``SID_ADDR`` or ``COUNTER`` that is unmapped in this build (a SID above ``NUM_SIDS`` or a counter
       above 15 in base) has no select, so it must not enter the byte cycles.
     - None needed. Only a read with a remote select enters them, and an unmapped read is answered at once with
       status 2 and data 0.
     - Testbench reads of unmapped addresses, done.
   * - F1
     - high, no fault
     - Two ``AGED_OUT`` events in one cycle would lose a count now that the counter takes one event bit: a visit that
       removes both ways counts them in two cycles, and the next visit could remove a way in the second.
     - None needed. A new aging visit is granted only when neither the last visit's read nor its second event is
       pending (``age_due`` in ``rsfp_hcache_tag``), so two events never meet. The plan now says so.
     - RTL read for this row. An assertion of one event a cycle in the testbench, planned.
   * - F2
     - question
     - The drop of a learn on a bank conflict has no event source in the group table.
     - None needed. The tag pipeline decides the drop (``event_learn_drop_bank``), and counter 6 counts it in the cache
       group.
     - Testbench runs that check ``LEARN_DROP_BANK`` against the model, done.
   * - F3
     - question
     - The masq revision has 19 counters against the specification's 16.
     - None needed. The interface note gives counters 16 to 18 under the masq registers, with the masq plan's review
       (rows Q1 to Q10).
     - Masq bench reads of every counter, done.
   * - F4
     - question
     - Counter width, wrap and the effect of a write are not in the plan section.
     - None needed. The interface note gives 32 bits, wrap, and a write that clears.
     - Ring unit bench write and read-back of counters, done. A count through 2^32, not run.
   * - F5
     - note
     - The plan's 10 ns for the core's part of an access does not hold for a remote read in the worst phase, about 11
       ns.
     - The plan gives the access as 8 or 9 ring cycles by phase. No bound of the specification applies.
     - A run that sweeps the ring clock's phase, not run.
   * - F6
     - question
     - The byte count of a remote read must be reset, or the acknowledge can be unknown after reset.
     - None needed. The byte count clears in every cycle outside the byte cycles, and the access state is reset, so
       the count is known one clock into reset.
     - Four-state reset check on base, done on this RTL.
   * - F7
     - question
     - A reset during the four byte cycles must not let a new capture overlap an unfinished shift.
     - As row G2: the byte cycles run to the end, and a request is taken only when idle.
     - Testbench run ``reset_ring``, done. Resets aimed at each byte cycle, planned.
   * - F8
     - note
     - An acknowledge one core cycle early would still pass at the ring, so ring-level tests would not see it.
     - An assertion that read data and status hold while ``core_acknowledge`` is high, planned.
     - Not run.
   * - F9
     - note
     - The window in which an event may or may not be in a read, or may be lost to a clear, is not given in terms seen
       at the ports.
     - The interface note's counter rules stand. The window is to be stated there.
     - Testbench reads of counters while they count, done. A clear raced against a stream of events, planned.
   * - F10
     - question
     - A SID rewritten word by word under traffic is matched against a mix of old and new words.
     - Existed before the change. The interface note orders a ``SID_CTRL`` write against packets. The rule for a valid
       entry's address words (clear its valid bit first) is to be stated there too.
     - Not run.
   * - F11
     - question
     - Reads and writes of SID words above ``NUM_SIDS`` x 4.
     - As row G7: unmapped reads are answered at once with status 2 and data 0.
     - Testbench reads of unmapped addresses, done.
   * - F12
     - question
     - Nothing holds the groups in place, and static row copy 1 moved into the patch.
     - As row G5. The next placed run repeats the trial route and reports the groups' and copies' places.
     - Planned.
   * - F13
     - question
     - The size figures in the plan disagree (57,710 for the frozen RTL against 52,482 now).
     - None needed. The RTL changes for the bands' routing took cells out, as the plan's size table says.
     - Synthesis of each RTL, done.
   * - F14
     - note
     - Setup after placement has under 1 ps of margin.
     - None needed at placement. Setup is closed after the tree and on the routed database.
     - Routed timing of this RTL, planned.
   * - F15
     - question
     - A ``ROW`` above 5 or a bad ``END`` is answered with status 0, the status of a command carried out.
     - Existed before the change, and the interface note states it (Static headers). A status of its own would change
       the ring's status codes, which the change leaves alone.
     - Not run for this change.
   * - K1
     - high
     - The padding of the read chain's link cells stops the detailed placement stage: ``set_placement_padding
       -instances`` takes timing instances, and given database handles it stops with STA-0126, so no placed database
       is written in either revision. CI stops at global placement and would not show it.
     - The drivers are passed as timing instances (``sta::find_instance``), exactly the 512 AND-OR drivers of
       ``channel_stage[0].link`` and ``channel_stage[2].link``, and the stage stops on any other count or driver.
     - Detailed placement of runs base_route_10 and masq_route_05, each with the line ``read chain padding: 512
       link drivers padded by one site on each side``, done.
   * - K2
     - note
     - ``detailed_placement -max_displacement {500 160}`` is read in microns, 500 by 160 um, wider than the core, so
       the stage's comment (half a bank height, 42 um) does not hold, and a cell pushed out by the padding or the
       funnel can move across the row without an error.
     - The comments give the limit as it is read. The value stays, since every stage legalizes with it.
     - The legalization of run base_route_10 moved no cell more than 43.8 um, done.
   * - K3
     - note
     - The padding lives only in the legalizer of the stage that sets it. A later stage can fill the gaps with tree,
       repair or hold buffers, or upsize a link cell into them.
     - The plan and the stage's comment say that the gaps are made once.
     - Run base_route_10: all 512 link cells have gaps on both sides after detailed placement, and 465 on its ECO
       database (270 in run base_route_08), done.
   * - K4
     - note
     - Tap cells and endcaps do not honour placement blockages, so the funnel could hold endcaps where the rows are
       cut by the macros' halo.
     - The floorplan check fails on any cell in the funnel, tap cells and endcaps included.
     - No instance in the funnel on the grid database of run base_route_10, and the floorplan check passes on its
       placed and global route databases, done.
   * - K5
     - note
     - The plan gave two figures for the read from bank 5, about 430 ps in Macro row and 650 to 750 ps in Restore
       path, and the funnel moves the middle link's cells at least 4.32 um away from the mouth.
     - Macro row now cites the Restore path estimate (slow corner, typical-only macro view).
     - Final database of run base_route_10 at the slow corner with its extracted wires: the worst read path from
       bank 5 has 137.8 ps of slack, from banks 3 and 2 322.6 and 326.4 ps, from bank 0 600.6 ps (estimates, the
       macros' views being typical only), done.
   * - K6
     - note
     - The crowd may only move down by the funnel's depth, so that the wires leaving the channel meet the same pin
       density at y = 30.24 um.
     - None before a route. A density cap under the funnel is the next step if it does.
     - Run base_route_10: 15.7 signal pins per um2 in the 4 um below the funnel on the routed database (the crowd
       did move down), and the detailed route ended with no marker at all after nine passes, done.
   * - K7
     - note
     - The funnel is a keep-out that the floorplan check did not hold, and the padding matched every link net with at
       least 512 drivers.
     - The floorplan check holds the funnel (commit 65f8d83), and the padding takes exactly the 512 drivers named in
       K1.
     - The check failed on the final database of run base_route_09, which predates the funnel (``no hard blockage
       under the south mouth of the channel between B2 and B3``).
