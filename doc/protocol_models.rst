Protocol models
===============

The port's protocol and its request pipeline are model-checked with two Murphi models before the request path's RTL is final. The message model follows every message between the requesters of one port, the adapter and the emulated home. The pipeline model follows the partition's request path cycle by cycle. rumur generates a C verifier from each model, which explores every reachable state. Each model is kept at the smallest size at which requests collide, so that it finishes in less than five minutes.

Both models check every message or flit against the state that receives it. A message that the receiving state does not expect stops the run with an error trace.

Running the models
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make model``
     - generates, compiles and runs both models, one after the other, and fails on any error, on an uncovered scenario or when a run takes longer than 300 s
   * - ``make model-fault``
     - runs each model with one of its rules removed, and must fail (see `Seeded faults`_)

``make model`` is not part of CI. It needs the ``rumur`` package and a C compiler. Each verifier is compiled with ``-O2 -mcx16`` and runs two threads. The generated C, the verifiers and their logs are written to ``build/model/``, and each log holds the full error trace of a failed run. Progress lines are printed while the verifier runs, and the last line gives the result, the state count and the time.

The constants at the top of each model set its size. A block of boolean and numeric constants below them switches on the rules that the models found missing (see `Counterexamples`_). Every one of them must stay at its committed value.

Message model
-------------

``models/murphi/messages.m`` contains one port of the adapter between its fabric and the emulated home.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - requester 0
     - a cache with ReadShared, ReadUnique, WriteBackFull, stores and silent eviction of clean lines
   * - requester 1
     - the same, and also WriteUniquePtl (two messages to the home and a byte-enable word) and WriteUniqueFull (one message with its data)
   * - other port
     - one cache with ReadShared, ReadUnique, WriteBackFull, stores and eviction. Its own port is folded into the home, so its messages take effect at once
   * - CHI link
     - activation handshake in both directions, 1 REQ credit, 1 outbound RSP credit, RetryAck, PCrdGrant and the resend with AllowRetry 0
   * - adapter
     - 2 table entries, 2 buffer lines, 1 snoop slot, 1 open data transfer, the P-credit queue, RSP arbitration with PCrdGrant first, and the same-line drain order
   * - replay link
     - 1 request credit and 2 response header words, in two classes
   * - emulated home
     - 1 request slot, a directory, memory, snoops (SnpShared and SnpUnique), CompData, Comp, and the two grants
   * - reset
     - at most one reset of the adapter alone per run, at any point after the links are up

The port has one line of emulated memory, and data values are 0 and 1. A store writes the other value, so a copy that missed the last write differs from it. Each run starts from two states, one in which no reset can happen and one in which a single reset can happen. A run may not reset twice, because a second reset would always lead back to an idle port and would hide a deadlock from the liveness check.

Properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - no cache holds the line unique while another cache holds it (this includes two unique copies)
     - invariant
   * - every valid copy holds the last written value
     - invariant
   * - CompData returns the last written value, at the port and at the other port
     - assertion
   * - the fabric never holds more REQ credits than the adapter gave it
     - invariant
   * - every message is expected by the state that receives it (RSP, DAT and SNP at the requester, REQ, RSP and DAT at the adapter, responses at the home)
     - assertions
   * - from every reachable state, a state is reachable in which every transaction has completed
     - liveness
   * - the scenarios listed below are reached
     - cover

Covered scenarios: a copy-back meets a snoop, the home grants a copy-back whose data was snooped away, a response passes a request that the home cannot take, PCrdGrant arrives ahead of its RetryAck, a retried request is resent with AllowRetry 0, a snoop takes the last free line, byte enables follow the write data of a partial write, a full write waits for its data at the head of the order, the other port's request snoops a requester of the port, and the adapter is reset with a transaction open.

The model leaves out:

- a second line of emulated memory, ordering IDs and the drain arbiter, which the pipeline model covers
- more than one open transaction per requester, and a home with more than one request slot
- the two halves of a line (one DAT flit stands for both), parity and poison
- the other REQ opcodes (ReadOnce, ReadNoSnp, ReadClean, CleanUnique, MakeUnique, Evict, WriteCleanFull, WriteEvictFull, WriteBackPtl, WriteNoSnpPtl, WriteNoSnpFull) and the other snoop opcodes
- link credits of the outbound SNP and DAT channels, whose flits the requesters always take, and of the inbound RSP and DAT channels, whose sinks are reserved
- cycle timing, port disable and the register port

Pipeline model
--------------

``models/murphi/pipeline.m`` contains the request path of one partition. One rule firing is one ``core_clk`` cycle, in which the fabric may send one REQ flit, the EIB may return one request credit and the home may queue one DBIDResp or Comp. The cycle performs the following steps in this order, each on the state at the start of the cycle:

1. The RSP arbiter sends one flit: the guaranteed DBIDResp or Comp when three other flits have gone while one waited, else PCrdGrant, else RetryAck, else DBIDResp or Comp.
2. The oldest owed REQ credit is returned when the RetryAck store has room for every REQ flit that the fabric can then send.
3. At a ``quarter_clk`` edge (every fourth cycle) the drain arbiter takes one queue head whose tag is clear, if a replay request credit is held.
4. At a ``half_clk`` edge the oldest accepted header is written to its ordering queue, which sets the drain arbiter's pending bit and generation for its entry.
5. The arriving REQ flit is accepted into a free entry, with a tag naming the youngest open entry of the same line, or recorded in the RetryAck store and the P-credit queue. An AllowRetry 0 flit takes the entry reserved for its requester.
6. An entry whose drain the partition sees (two cycles after the drain edge) is freed, and a free entry that no waiting tag holds back is reserved for the oldest requester in the P-credit queue.

A freed entry is not used by a request in the cycle in which it is freed, because the specification states no such bypass. The drain arbiter may take either eligible head, so the model holds for every arbitration policy.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - table entries
     - 2, with a 1-bit generation
   * - requesters, each with its own ordering ID
     - 2
   * - lines
     - 2
   * - REQ credits
     - 2
   * - RetryAck store
     - 2 records
   * - P-credit queue
     - 4 records
   * - retried requests waiting per requester
     - at most 2
   * - replay request credits
     - 1, returned by the EIB in any cycle
   * - DBIDResp and Comp waiting
     - at most 1

Properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - a drained request has no older waiting request of the same line
     - assertion at each drain
   * - a drained request has no older waiting request of the same ordering ID
     - assertion at each drain
   * - a tag never names an entry that has been reused since the tagged request drained
     - invariant
   * - every REQ credit is returned at most 4 cycles after its flit arrives
     - assertion
   * - every PCrdGrant leaves at most 6 cycles after the drain edge of the header that made its entry free for reuse
     - assertion
   * - a REQ flit always finds a table entry or a RetryAck record, and an AllowRetry 0 flit always finds its reserved entry
     - assertions
   * - from every reachable state, a state is reachable in which every entry is free and nothing is retried
     - liveness
   * - the scenarios listed below are reached
     - cover

Covered scenarios: a tag names an entry that has been reused once, a queue head waits for its tag at a drain edge, a free entry is held back for a live tag, PCrdGrant arrives ahead of its RetryAck, a REQ credit is held for room in the RetryAck store, the RetryAck store is full, and the guaranteed slot goes to DBIDResp or Comp.

The model leaves out:

- buffer lines, data and snoops, which the message model covers
- request header word credits, because 35 words always exceed the 16 entries that can hold a request
- the fabric's RSP credits, which it is assumed to return in the cycle after each flit, as the 6-cycle bound requires
- the other ports, whose share of the drain appears as replay request credits that the EIB may withhold for any time
- the header bus credits and the SRAM queue latency beyond one ``half_clk`` edge
- reset

With two entries, a third request can enter only after the first has drained. The design review's sequence of three open requests (a write and a read of one line on different ordering IDs, then a read of another line on the second ID) is therefore left to its directed bench test.

At this size no retry burst can hold a REQ credit for more than 4 cycles, so the bound is checked for every flit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 3,319,940
     - 11,862,901
     - 97 s
     - no error, every scenario covered
   * - pipeline
     - 1,074,560
     - 6,846,712
     - 160 s
     - no error, every scenario covered

The times are for two threads on the project's build machine and vary by a few seconds with its load. The liveness check takes most of each run.

The margins of the two pipeline bounds were found by lowering each limit in a separate run of the same model. Every REQ credit was returned within 3 cycles of its flit. The latest PCrdGrant left 4 cycles after the drain edge, and a limit of 3 cycles failed.

.. list-table::
   :header-rows: 1

   * - Bound
     - Limit
     - Worst case in the model
   * - REQ credit return
     - 4 cycles
     - 3 cycles
   * - PCrdGrant after the drain edge
     - 6 cycles
     - 4 cycles

Counterexamples
---------------

Each counterexample below was found by rumur on the way to the committed models. The state counts vary a little from run to run, because the two threads share the search. The rule that fixes it is in the model now, behind the constant named in the heading, and must also be in the specification and the RTL. Each one is a bench test, described so that you can reproduce it at full size.

Tag names a reused entry (``HOLD_TAGGED_ENTRIES``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model after about 300,000 states. Ordering ID 0 sends A to line X, which takes entry 0 with generation 1. Ordering ID 1 sends B to line X, which takes entry 1 with a tag naming entry 0, generation 1. A drains, and B waits for a replay request credit. ID 0 sends C to line Y, which takes entry 0 with generation 0. When a credit returns, the drain arbiter takes C ahead of B. ID 0 then sends D to line X, which takes entry 0 again with generation 1. B's tag now names D, and D's tag names B, so neither ever drains.

One generation bit tells the tagged request only from the next request in its entry. The fix is that an entry is not allocated while a waiting request carries a tag naming it with the generation that the allocation would give it. Such an entry is free for reuse again when that request drains, and the PCrdGrant bound counts from that drain.

The RTL holds such an entry back in the partition, as the fix says, and the top also resolves each tag when the header is enqueued and clears the mark on the tagged entry's departure. The headers that the home receives therefore let a tag name one request only.

Bench test: pin all entries but two with WriteNoSnpFull requests whose data the requester holds back, on ordering IDs other than the two used here. Send A and B as above, and withhold ``rpl_tx_reqcrd`` after A drains. Send C, return one credit so that C drains ahead of B (with a round-robin drain arbiter, repeat with C on each ordering ID until it does), then send D to line X while B still waits, and return credits. B must leave before D, and D must not hang.

RetryAck store full on arrival (``RESERVE_RETRY_RECORDS``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model after about 84,000 states. With both entries busy, the fabric sends a request every cycle. PCrdGrant for a freed entry and a waiting Comp each take an RSP slot, so RetryAck drains more slowly than requests are retried. The store fills while the fabric still holds credits that the adapter returned at once, and the next REQ flit arrives with nowhere to go.

The fix is that a REQ credit is returned only while the RetryAck store has a free record for every REQ credit that the fabric then holds, including the one being returned. Every REQ flit then finds a table entry or a record in the cycle in which it arrives, and a longer burst is slowed by withheld credits.

The same case changes the burst figure of the interface document. PCrdGrant (up to one per drain, which is every four cycles) and the guaranteed DBIDResp or Comp slot can each take one RSP slot in four, so RetryAck drains two records in four cycles, not three. A retry burst at one request per cycle therefore adds one record every two cycles. With this rule and 8 REQ credits, a store of 16 records keeps the 4-cycle bound for a burst of 16 requests, and a burst of 64 needs a store of 40 records.

Bench test: pin the whole table as above, queue Comps at the home, and let one pinned write finish every four cycles so that PCrdGrant flows. Send AllowRetry 1 requests at one per cycle from several requesters for longer than the burst that the specification allows. No REQ flit may be lost, every retried request must be granted and accepted, and the bench prints ``FIGURE credit_return_cycles``, which must be at most 4 within the allowed burst.

Retried request without a line (``GRANT_NEEDS_LINE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model after about 850,000 states. Requester 1's read is retried because no line is free, although an entry is. Requester 0's header drains, the freed entry is reserved for requester 1 and PCrdGrant is sent. Requester 0's read completes and frees its line, but its next read takes that line, and a snoop from the home takes the remaining one. Requester 1's AllowRetry 0 request then arrives with an entry and no line, so it can be neither accepted nor retried. If no entry is busy when the request is retried, no entry is ever freed and no PCrdGrant is ever sent.

The fix is that a retried requester is granted only when a free entry and a free line (beyond the snoop reserve) are both there, and both are held for it until it resends. The port does not know the retried opcode, so a line is held for every grant.

Bench test: have the home hold back CompData so that 60 reads hold lines while the table has free entries, and send one more read, which is retried. Let one held read complete while other requesters keep sending AllowRetry 1 requests, and let the home snoop a requester of this port. The retried requester's AllowRetry 0 request must be accepted, and its PCrdGrant must come only after a line was held for it.

Snoop without a line (``SNOOP_LINES``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model after about 235,000 states, as a state in which no rule can fire. Requester 0 reads the line, gets CompData and drops its copy silently, then reads again and takes one buffer line. Requester 1's read holds the other line and waits at the home. The home takes the other port's ReadUnique and, because its directory still shows requester 0 as a sharer, snoops requester 0. The snoop waits for a line, the read of requester 1 waits for the home's slot, and the port and the home wait for each other.

The fix is that a request takes a line only while more lines than the snoop reserve are free. The model reserves 1 line. At full size the reserve is 4 lines, one for each snoop that the port holds.

Bench test: have the home hold back CompData for reads until all lines but the reserve are held, and send a read from another port that needs a snoop of a requester of this port before the held reads can complete. The snoop must be issued and every transaction must complete.

Response behind a request (``SEPARATE_RESPONSES``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model after about 570,000 states, when responses and requests share one replay channel. The home's only slot holds the other port's ReadUnique, which waits for the snoop response from requester 0. Requester 1's read header is at the head of the channel, and the SnpResp is behind it. The home cannot take the header until the slot frees, so both wait forever.

This confirms the specification's separate request and response credits on the replay link, with reserved response header words. The model keeps them, and ``make model-fault`` runs this case.

Bench test: withhold ``rpl_tx_reqcrd`` with request headers waiting, and have the home snoop a requester of the port, complete a read that needs CompAck, and grant a copy-back. SnpResp, CompAck and the copy-back's data must leave on response credits while request credits stay withheld.

Link acknowledged before the fabric saw the reset (``LINK_SEEN_LOW``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model after 119 states. The adapter is reset while ``rxlinkactivereq`` is high, and acknowledges the same request again as soon as it leaves reset. The fabric has not yet seen ``rxlinkactiveack`` fall, keeps its old credit and receives a new one. The outbound side has the same hazard, which the trace does not reach first. If the adapter raises ``txlinkactivereq`` while ``txlinkactiveack`` is still high, it holds no RSP credit while the fabric believes that it still holds the old ones.

The fix is that after a reset the adapter acknowledges ``rxlinkactivereq`` only after it has seen it low, and raises ``txlinkactivereq`` only after it has seen ``txlinkactiveack`` low. The fabric re-activates by lowering its request and raising it again. The adapter also discards every inbound flit that arrives while ``rxlinkactiveack`` is low.

Bench test: reset the adapter for the minimum length in mid-traffic with a fabric model that keeps ``rxlinkactivereq`` high. ``rxlinkactiveack`` must stay low until the request has been low, the fabric model must never hold more than 8 credits of a channel, and an access in the first cycle after re-activation must complete.

CompData overtaken by a snoop (``HOME_WAITS_COMPACK``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model after about 63,000 states, with a home that frees the line as soon as it sends CompData. Requester 0's ReadShared gets CompData, and the other port's ReadUnique snoops requester 0 before that CompData arrives. Requester 0 answers SnpResp for an invalid line, the other port gets the line unique, and requester 0 then installs its shared copy.

This confirms the home's obligation to snoop a requester only after its CompAck for the line, and the forwarding of CompAck as a response.

Bench test: the home sends CompData for line X to a requester and issues SnpUnique for X as soon as the forwarded CompAck arrives. The SNP flit must leave after both DAT flits of the CompData, and the requester model must see no snoop before its CompAck.

Model faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three errors were in the models and not in the design, and each one also became a rule in the models:

- A reset was allowed at any time, so every deadlock could leave through a reset and the liveness check passed vacuously. The runs now allow at most one reset, and a deadlock before the reset is found in the start state without one.
- The other port kept sending requests after the adapter was reset, and read a line that a requester of the port still held dirty. The other port is behind the same adapter, so it now sends only while the adapter's links are up. At full size this needs the rule that no port carries traffic after a reset until every port's fabric has seen it (see `Decisions`_).
- A requester waited to answer its snoop while its earlier flit sat at an adapter in reset, and the port stopped. The adapter now discards inbound flits while its link is down, as the reset rules state.

Seeded faults
-------------

``make model-fault`` removes one rule from each model and runs it. The target must fail. If it passes, the model no longer catches the fault, and that must be investigated before the models are trusted.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed
     - Expected error
   * - pipeline
     - ``HOLD_TAGGED_ENTRIES``
     - invariant "a tag never names a reused entry" failed
   * - messages
     - ``SEPARATE_RESPONSES``
     - deadlock

Two more faults were seeded by hand while the models were written, and both were caught. A home that drops the dirty data of a snoop response makes the message model report a read that returned a stale value. A drain arbiter that ignores tags makes the pipeline model report a broken same-line order.

Decisions
---------

The models had to fix the following points, which the specification and the interface document must state:

1. A REQ credit is returned only while the RetryAck store has a free record for every REQ credit that the fabric then holds.
2. An entry is not allocated while a waiting request's tag names it with the generation that the allocation would give it.
3. A PCrdGrant holds an entry and a line for its requester, and is sent only when both are free beyond the snoop reserve.
4. Requests leave 4 lines free for snoops.
5. After a reset, the adapter acknowledges a link request only after it has seen it low, raises its own request only after it has seen the acknowledge low, and discards inbound flits while a link is down.
6. After a reset of the adapter, the requesters of every port hold no line of emulated memory, and no port carries traffic until every port's fabric has seen the reset. Dirty lines held at the reset are lost.
7. PCrdGrant can reach a requester before the RetryAck that it answers.
8. The home grants a copy-back whose requester has lost the line to a snoop, and ignores its data when its Resp shows an invalid line. The write-data header of a copy-back (kind 6) must therefore carry the Resp of CopyBackWrData in its ``resp`` field, which the replay header now defines only for snoop responses.
9. The partition sees a drain two ``core_clk`` cycles after the drain edge and frees the entry in that cycle. PCrdGrant then leaves within 6 cycles as long as the fabric returns RSP credits in the cycle after each flit.
10. The guaranteed DBIDResp or Comp slot takes precedence over PCrdGrant.
