Ballet-CSA design review
========================

Before design work began, reviewers who had no part in the plan, and who had only the requirements and the plan to work from, tried to break it. They worked concrete cases through it and reported each fault that they could show. Rows R1 to R12 are the faults of that review, and rows S1 to S5 those of a second reading of the revised plan. Rows W1 and W8 are faults that the testbench found later, and row W9 one found by reading the code. Rows C1 to C4 are the faults of the review of the reply queue bound that closes row W3, rows P1 to P7 those of the review of the port disable that closes row W7, rows D1 to D3 those of the review of the pair's held partition writes, which let a drain read go ahead of a new partition write, rows G1 to G4 those of the review of the spaced full-write DBIDResps and of the second entry that the table reserves in a cycle, and rows K1 and K2 those of the review of the inbound replay link's three response credits, which close row W8. Every fix is part of the specification. The last two columns name the test or run that must show each fault gone, and whether it has. A later change to the architecture is reviewed the same way and adds its rows here. The status column gives the result of bench run B2 (the RTL of commit 4a0ce2d with the testbench of commit 4564d6b), of ``make model``, and of placement run P2, each described in the runs document. Bench run B3 (the RTL of commit 10c1db0 with the testbench of commit 3e048ba) passes every bench row again, and the floorplan check passes on the placed top of run R6.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 13 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Port 0 accepts a write to line X with ordering ID 2, a read of X with ID 7 and a read of Z with ID 7. If the read of X stays in the table until the write drains, the read of Z overtakes it and ID 7 loses its order.
     - high
     - Headers enter their ID queues in acceptance order. A header that shares its line with an older open entry is tagged with it, and the drain does not take it until that entry has drained. Generation bits keep a tag from naming a reused entry.
     - bench run ordering, pipeline model
     - passes (bench B2 on 4a0ce2d, pipeline model)
   * - R2
     - The home sends CompData for X to a requester and then snoops X to it. The snoop needs no SRAM access and overtakes the data by about 30 cycles, so two caches own X. CompAck had no way back to the home.
     - high
     - CompAck goes to the home as a response, with reserved header words and response credits. The home snoops a line to a requester only after that requester's CompAck for it.
     - bench run snoop_race, message model
     - passes (bench, message model)
   * - R3
     - With the table full and one REQ flit per cycle, outbound RSP must carry PCrdGrant, RetryAck, DBIDResp and Comp, about six flits in four cycles. RetryAck records pile up until a REQ credit returns late, or writes starve.
     - high
     - RSP and DAT credits return unconditionally. Outbound RSP serves PCrdGrant, then RetryAck, then completions with one slot in four. The specification derives the longest retry burst that keeps the REQ credit bound.
     - bench run retry_storm, pipeline model
     - passes (bench, pipeline model)
   * - R4
     - Port 0 has a write and a snoop open, and the requester sends SnpRespData first. With only data and parity on DAT, the snoop's data lands in the write's line, and an 8-byte partial write reaches the home as a full line.
     - high
     - DAT carries the CHI control fields and byte enables, and inbound data is matched by TxnID. A partial write sends its byte enables to the home in a second header word.
     - bench run snoop_data
     - passes (bench)
   * - R5
     - A 128-bit request header and its next pointer need 134 bits, more than a header SRAM word holds.
     - medium
     - A packed header of at most 119 bits and a 9-bit pointer fill the 128-bit word.
     - bench run header_wrap
     - passes (bench)
   * - R6
     - ``core_rst_n`` pulses alone while the fabric holds 8 credits of each channel. The port then gives 8 more, the fabric holds 16, and the first read after the reset hangs for want of a TXDAT credit.
     - high
     - Every CHI direction and the replay link have an activation handshake. Credits exist only while a link is active, and a reset takes every link down.
     - bench run reset_core
     - passes (bench)
   * - R7
     - Holding the dividers in reset stops ``half_clk`` and ``quarter_clk``, so their domains never see their synchronous reset, and the replay link shows stale data after the release.
     - high
     - The dividers stop only briefly and run again during the reset. Each domain holds its reset for a stated number of its own edges, and the domains leave reset in a stated order.
     - bench run reset_core, phase simulation
     - passes (bench, phase simulation)
   * - R8
     - Eight writes interleave their data flits at full rate, all first halves and then all second halves. A pair ganged to 512 bits writes one half line per ``half_clk`` cycle and needs a gather store larger than the partition.
     - high
     - The two macros of a pair are addressed separately. Each half line is written on arrival into whichever macro is free, and a map bit per line records which.
     - bench run interleave
     - passes (bench)
   * - R9
     - Five partitions 130 um wide and four channels of 10 um need 690 um on a die 680 um long.
     - high
     - Smaller partitions and a shorter die, whose sizes the floorplan document derives and the first synthesis corrects.
     - floorplan check, placed floorplan
     - passes (floorplan check, run P2)
   * - R10
     - The 84 um header SRAMs do not fit an 80 um spine, and twelve 33 um data SRAMs with halos and controllers need about 495 um where 410 um were planned.
     - high
     - Two SRAM rows with a corridor between them. The notch is shallower than the short arm, so the header SRAMs stand upright under it, since their pins on M4 keep them from being turned.
     - floorplan check, placed floorplan
     - passes (floorplan check, run P2)
   * - R11
     - The top's estimate of 16,000 cells leaves out about 9,800 port buffers and the SRAMs' hold buffers. At 100 ps of core-to-half skew, each partition would need about 4,500 hold buffers.
     - medium
     - The estimates are corrected at the first synthesis, and the core-to-half skew is designed for 30 ps.
     - cell counts in the run records, crossing table
     - cell counts recorded (runs S1, P2). The crossing table (run R4) showed 34 to 56 ps of core-to-half skew inside the partitions from the top's first trees, and the partitions now close their crossings with 48 ps of hold uncertainty at 5,076 hold buffers each (run R5); the flat table on a routed top is still to be made.
   * - R12
     - Per-port 128-bit header buses and 512-bit drain and return buses need about 2,300 horizontal wires in the spine, against about 1,800 free tracks on M4 and M6.
     - medium
     - One shared header bus each way, and drain and return data at 256 bits per ``half_clk`` beat, about 950 wires in all.
     - top global route
     - partly: the top routed in run R4 with markers only at the notch's pins and the short arm's outer edge; in run R6 the corners of the pair next to the notch ran out of horizontal tracks (35 asked against 25), which the shared buses cross
   * - S1
     - A cache sends a copy-back, and the adapter answers with an early DBIDResp and takes the dirty data. A snoop of that line then reaches the cache, which no longer holds it, and misses the data that waits in the adapter.
     - high
     - Copy-backs and partial writes go to the home first and get CompDBIDResp or DBIDResp only after the home's grant.
     - bench run snoop_race, message model
     - passes (bench, message model)
   * - S2
     - ``core_rst_n`` alone, asserted in mid-phase, clears the dividers and gives the EIB, which keeps running, a short ``eib_clk`` pulse.
     - high
     - The dividers finish their high phase, stay low for at least 4 ``core_clk`` cycles and restart aligned, so no ``eib_clk`` phase is shorter than 2.5 ns.
     - bench run reset_core, phase simulation
     - passes (bench, phase simulation)
   * - S3
     - Interleaved data flits bring two second halves that must both go into the same macro in one ``half_clk`` cycle.
     - high
     - The partition owns the line map and keeps a write queue of 4 half lines ahead of the macros. At most 4 transfers are open, each with at most one forced second half, so the queue never overflows.
     - bench run interleave
     - passes (bench)
   * - S4
     - Responses share the ordering queues with requests. When the home holds its request credits until a snoop response arrives, that response waits behind a blocked request and the port deadlocks.
     - high
     - Each port has a separate response queue, with its own header words and replay credits, which the drain serves independently. A response never waits behind a request.
     - bench run header_wrap, message model
     - passes (bench, message model)
   * - S5
     - With a fixed order of partition writes, return writes, drain reads and partition reads, steady write and drain traffic on a port keeps its partition reads out, and the read data is never sent.
     - medium
     - Partition writes stay first. A partition read that has waited 4 ``half_clk`` cycles goes ahead of return writes and drain reads, and the partition opens no new data transfer while it waits, which bounds the wait at 12 ``half_clk`` cycles.
     - bench run read_starve
     - passes (bench)
   * - W1
     - With steady partition writes and drain reads on a port, a return write's beat can be refused for a partition write and held back for a drain read again and again. No rule bounds its wait, so a read's data can be late without limit while the stream lasts.
     - medium
     - A beat that the pair turns away is never held back for a drain read again, and goes ahead of everything but partition writes. While it waits, and while a partition read has waited, the pair raises ``spn_dn_hold`` and the partition opens no new data transfer, so at most 4 more partition writes can take the beat's macro. A beat is then written at most 12 ``half_clk`` cycles late, and a partition read at the head of its pair's queue waits at most 15. With the limit of W2, a read's data reaches the requester within 227 cycles.
     - bench run read_starve, at the read return bound of the specification
     - closed: gate-level simulation passes 24 of 24 runs at both levels in run F3, and read_starve's worst read return is 53 cycles at RTL (run B4). Before the fix it failed with some random seeds (53 to 57 cycles at RTL) and at gate level from the all-ones start state (59 cycles)
   * - W2
     - The read return bound assumes that a read is alone at its pair. A burst of CompData lines to one port, with its requesters timing write data into each read's aged window, makes every read wait for the ones ahead, so the seventh read exceeds the bound and the partition's CompData queue of 4 is pushed while full.
     - medium
     - The replay receiver counts, per port, written lines whose read has not been served, and a line beyond the first keeps its response credit until a read of its port is served. A port then has at most three such lines, the CompData queue never holds more than three, and the read term of the bound covers two reads ahead.
     - bench runs read_starve and workload at the read return bound, and a directed burst of CompData lines to each port in interleave, which checks the same bound
     - closed: gate-level simulation passes 24 of 24 runs at both levels in run F7, and interleave's worst read return is 61 cycles over 384 reads at RTL
   * - W3
     - A CompDBIDResp held at the head of the in-order reply queue by the hold stops the Comps behind it, and the home can keep sending Comps on its response credits until the queue of 4 is pushed while full.
     - medium
     - The partition reports the messages that it takes from its reply queue on ``spn_up_reply_taken``. The replay receiver counts, per port, the Comps and grants not yet taken, and a message beyond 3 keeps its response credit until the port takes one. The reply queue has 5 places, so it is never pushed while full. Rows C1 to C4 are the faults of the review of this change.
     - push-when-full assertion on every queue of the partition, and the replay receiver's bound on its count, in every bench run at RTL; the directed run reply_hold (a copy-back grant held behind an aged read while the home streams Comps to the port) at RTL and in gate-level simulation at both levels
     - closed: reply_hold passes at RTL (run B7) and in gate-level simulation at both levels (24 of 24 runs each, run F8). It fails on the RTL before the fix and with the credit rule turned off
   * - W4
     - The read return bound of W1 is far above what the unfixed design measured, so read_starve passes before the fix, and no check looks at the beat bound, the read bound or the hold itself.
     - medium
     - read_starve streams the write halves in all eight phases of an 8-cycle period, which took the design before the fix to 73 cycles (run B4), still under the read return bound. Monitors bound into each SRAM pair, the replay receiver and each partition now check the beat bound, the head read bound and the hold on both sides of the boundary in every run of ``make bench``.
     - monitors of ``make bench`` on the beat bound, the head read bound and the hold at both sides of the boundary, shown failing on the RTL of commit 0b70fcd, before the fix
     - closed in ``make bench`` (run B6): with the hold checks left out, since that RTL has no hold, read_starve fails on 0b70fcd's RTL with a return beat over 12 ``half_clk`` cycles late, and passes on the design with at most 6. Sign-off's bench may not bind into the design and does not carry these monitors
   * - W5
     - The drain miss rule left out a partition read that has waited 4 cycles, which also takes a macro from a drain read.
     - low
     - The drain arbiter's miss rule names all three causes.
     - cover point on a drain miss caused by a partition read in the bench
     - closed in ``make bench`` (run B6): read_starve must reach the cover point, and reaches it 42 times
   * - W6
     - The interface said that Comp is never held and that the port opens no transfer at all while a read waits. A Comp queued behind a held grant waits with it, and the hold starts only after a read has waited 4 cycles.
     - low
     - The interface states only what the ports allow. DBIDResp, CompDBIDResp and snoop issue can be delayed by buffer traffic, and a Comp behind a delayed grant is delayed with it.
     - bench reference model accepting these delays, in the directed run of W3
     - closed: the reference model takes DBIDResp, CompDBIDResp, snoops and Comps in the home's order with no time limit but the run's, and reply_hold passes at RTL and in gate-level simulation at both levels (run F8)
   * - C1
     - A port is disabled while the home still owes it four replies. Its outbound link is down, so it takes nothing from its reply queue, the third and fourth reply keep both response credits, and no message of the home reaches any port until the port is enabled again. A disabled port's ``CompData`` lines keep credits the same way under row W2.
     - high
     - A disable resets the port (row W7). While the port is stopped, the replay receiver discards the home's messages for it, returns their credits at once and holds the port's two counts at 0.
     - bench run port_disable, which disables a port with replies and reads due while the other ports run
     - closed: port_disable disables a port with replies and ``CompData`` due while the other ports run, and counts every credit at the end (run B8), and passes in gate-level simulation at both levels (run F9)
   * - C2
     - With a queue of 4 and a threshold of 2, a message is counted for 4 ``quarter_clk`` cycles, so at the home's fastest rate (two messages in three cycles) a port that takes its messages at once reaches 3 and a credit is kept with nothing held, which costs 14% of the home's message rate.
     - medium
     - A queue of 5 and a threshold of 3, with the count's lifetime derived in the specification.
     - bench run workload and its figures
     - closed: workload drains a line every 4.00 cycles and every run passes (runs B7 and F8)
   * - C3
     - The change claimed that a held grant stops the other ports' messages for no longer than the hold. A take also needs an RSP credit from the fabric and a free transfer slot, which the requester's write data frees, and an EIB that waits for an inbound credit before returning outbound credits can deadlock with a port whose response header words wait for the drain.
     - medium
     - The specification states what a take needs, and the interface obliges the EIB to return outbound credits without waiting for an inbound one. Response credits per port, which would confine a slow port to itself, would change the replay link and were not taken up.
     - specification and interface
     - closed in the documents. The bench's EIB returns its credits on their own, and the protocol models do not contain the EIB's credits
   * - C4
     - A directed run in which the grant is held only by one read's hold overflows the old queue of 4 only near the hold's 15-cycle worst case, so it could pass on the design before the fix.
     - low
     - The directed run holds the grant with every transfer slot of the port open as well, so the grant cannot leave whatever the hold does.
     - bench run reply_hold on the design before the fix
     - closed: reply_hold fails on the RTL of f72f8c6, before the fix, and with the credit rule turned off (run B7)
   * - W7
     - A port disable clears none of the port's queues or open transfers and tells the home nothing. A snoop held through a disable is sent about 180 cycles after the port is enabled again, a flit decided in the last cycle before the link falls leaves in the first cycle after it, and the replay receiver's per-port counts can keep response credits for a disabled port.
     - medium
     - A disable is a reset of the partition and of the top's state for the port, run by a sequencer per port. The home gets a port reset message, abandons the port's transactions and answers with port reset done, and the port starts as after ``core_rst_n`` when it is enabled again.
     - bench run port_disable: a disable in each cycle of a ``quarter_clk`` period in mid-traffic, a re-enable under full traffic with an access in its first cycle, and ten disables in a row with every credit counted at the end
     - closed: port_disable passes at RTL (run B8) and in gate-level simulation at both levels (run F9), and the registers run drops no snoop after the fall
   * - W8
     - The inbound replay link has 2 response credits, and a credit spent at a ``quarter_clk`` edge comes back at the fourth edge after it. The home can therefore send one message every 2 ``quarter_clk`` cycles, one every 8 ``core_clk`` cycles, and every write needs a Comp on that link. Requesters that keep a bounded number of writes outstanding settle at one line every 8 ``core_clk`` cycles, against the drain rate of one line every 4.
     - high
     - A credit returned in a cycle is given in the same cycle, which shortens the loop to three edges, and the link has 3 response credits. The replay receiver holds a second waiting line in a spare register. A port may have 2 untaken replies with their credits returned, so a reply queue still holds at most 5, and up to 4 unread CompData lines, which the CompData queue of 4 holds. The read return bound is 315 core cycles. Rows K1 and K2 are the faults of the review of this change.
     - pair_drain with each requester held to 48 outstanding writes, and the inbound message rate with Comps for two ports in turn
     - closed in ``make bench`` and sign-off's bench by run B25: with 48 outstanding writes every pair and triple drains at 4.00 core cycles per line (8.00 and 7.74 on 7eeec76), and the home sends 1.00 message per ``quarter_clk`` cycle (0.50 before). Gate-level simulation, mutants and coverage with the new runs: run F19
   * - W9
     - Nothing found in the RTL keeps a port's snoop lines to 4. A snoop's credit returns when the snoop is issued, while a SnpRespData line stays held until it drains, so with the home's response credits held back more than 4 lines may hold snoop data. The request check counts only request lines against 60, and the snoop check asks for one free line, so a request could then be accepted with no line free.
     - high, not a fault
     - None needed. The replay receiver returns a port's snoop credit when the snoop's response leaves on the outbound replay link, not when the port issues the snoop, so a port holds at most 4 snoops and their lines. The specification's data buffer section and the interface's replay link section now state the rule.
     - snoop_lines: on ports 4 and 1, the home's response credits held while 16 snoops answer with data and held reads fill the request lines, with the scoreboard failing any line given twice or given with all 64 held
     - closed by run B23: at most 4 snoop lines on either port, and the 61st read retried. The time between a response's departure and the release of its line at the partition has no stated bound, and in B23 the scoreboard found no line given twice
   * - P1
     - The partition's enable input lowered ``txlinkactivereq`` at edge 5 after the register write, while the reset that clears ``flitv`` and ``lcrdv`` took effect only at edge 8, so flits and credits went out after the link signals fell.
     - high
     - The partition has no enable input. Its links fall only through its reset, at the same edge as every ``flitv`` and ``lcrdv``.
     - bench runs port_disable and registers, in which the fabric fails a flit in a cycle with ``txlinkactivereq`` low
     - closed: bench run port_disable passes at RTL (run B8) and in gate-level simulation at both levels (run F9)
   * - P2
     - A partial write's data is granted in the last cycle before the port stops. No new head of the port is granted afterwards, so its byte-enable word never follows, and the home takes the next message as the byte enables.
     - high
     - A stopped port still offers the byte-enable word that completes a granted partial write.
     - bench run port_disable
     - closed: port_disable's 24 disables among partial writes stop the port between a partial write's data and its byte enables 9 times in ``make bench`` and 6 times in sign-off's bench, and pass at RTL (run B9) and in gate-level simulation at both levels (run F10)
   * - P3
     - Both header holding registers of the port hold headers when it stops. They are neither offered nor cleared, so after the re-enable they are enqueued, their bus credits reach a partition that has 2 again, and a stale request reaches the home.
     - high
     - A stopped port's holding registers are not offered, and the clear empties them without returning a credit.
     - bench run port_disable
     - closed: port_disable passes at RTL (run B8) and in gate-level simulation at both levels (run F9), and a stale header would draw an answer that the fabric fails as work from before the disable. How full the holding registers were at each stop is not measured
   * - P4
     - A fixed stop of 16 ``quarter_clk`` cycles allows three drain misses. A message of the port queued behind another port's write can miss more often, and a ``CompData`` line of the port waiting behind another line at the writer is written only after about 26 cycles, after the pair was cleared.
     - high
     - The clear waits until the port reset message has left, so every earlier message of the port has left with its data, and until the writer holds no line of the port.
     - bench run port_disable
     - closed: bench run port_disable passes at RTL (run B8) and in gate-level simulation at both levels (run F9)
   * - P5
     - An escape to the end of the sequence when the replay link is down assumed that the home abandons the port. The EIB deactivates the inbound link on its own without abandoning anything, so stale ``CompData`` could reach the new port, and a reactivation followed by the answer gave the port 8 snoop credits.
     - high
     - No escape. The port reset message waits for a response credit, and a reactivation gives no snoop credit to a port that has not yet received port reset done.
     - specification
     - closed in the specification; the bench does not deactivate the inbound link during a disable
   * - P6
     - A per-port core reset released from the live bit by one register rises one or two cycles after a ``quarter_clk`` edge, so the partition's phase counter starts out of step.
     - medium
     - Each partition's resets are built by the same stages as ``core_rst_n``'s release, gated by the live bit, so the core reset rises at a ``quarter_clk`` edge.
     - bench run port_disable, whose traffic after the re-enable needs the phase to be right; the phase simulation runs the stages with every port live and does not disable a port
     - closed: bench run port_disable passes at RTL (run B8) and in gate-level simulation at both levels (run F9)
   * - P7
     - The partition's status counters are in its ``quarter_clk`` domain, which the port reset now clears, and the change did not say so.
     - low
     - The interface states that a disable clears the port's ``PORTn`` counters and its link bit.
     - interface
     - closed in the interface
   * - D1
     - Every port has work, and one port takes a burst of full-line writes at the full DAT rate, one line per ``half_clk`` cycle, that spans two of its drain turns. Each held register absorbs one access, so the held halves of the burst's last line take both macros at the port's next drain read, which misses.
     - medium
     - No fix. A second held entry per macro would cost another 4,208 registers and new proofs of the return-beat and head-read bounds. The specification lists the case among the causes of a drain miss.
     - workload run, whose full-write phase offers full writes on every port
     - open: the miss remains for a burst that spans two of a port's drain turns. With full writes on every port the workload run drains one line every 4.00 core cycles (run F13). With 4 header bus credits one port alone offers such bursts, and its remaining drain misses were all of this kind (run B16)
   * - D2
     - Only one port has work, so it is granted in consecutive ``quarter_clk`` cycles. A write half held on the macro of its next line's first half takes that macro, and the drain read misses. The old order missed in the same case.
     - low
     - No fix. The specification lists the case among the causes of a drain miss and gives the drain rate of one port alone.
     - workload run
     - open: the miss remains. One port alone drains one line every 7.92 core cycles with full writes (run F13), but that rate is set by the port's two header bus credits, not by this miss: in run B12 the port was granted in every ``quarter_clk`` cycle in which the arbiter held one of its headers, and its 6 rewinds cost no grant. With 4 credits the miss cost grants, and a drain that reads macro 0 and then macro 1 in every slot removed it in trials that were not adopted (run B16)
   * - D3
     - The held registers add 4,208 registers and a third input to every macro's address and data mux, about 8,400 cells, and more with a load enable, since the kit has no enable flip-flop.
     - medium
     - The held data loads every cycle and only its valid bit marks it, so no enable mux is added. The top's cell count and utilization are measured again.
     - synthesis and layout of the top
     - closed: the top routes with no router marker at a placement density of 0.55 and starts at 46.8% utilization (runs F11 and F13)
   * - G1
     - Requesters answer their DBIDResps after different delays, so data of DBIDResps sent 4 cycles apart reaches the pair as four lines in four consecutive ``half_clk`` cycles. If the first lands in the port's drain slot, the held write still holds the macro at the port's next drain read, which misses.
     - high
     - No fix in this change. The spacing removes the misses of data sent at once, which the drain figure of two or more ports rests on. Removing the rest needs a second held entry per macro (row D1) or a drain slot that the pair may skip. The specification lists the case among the causes of a drain miss.
     - pair_drain run, with data sent at once
     - open: misses remain for data that reaches the pair faster than the DBIDResps leave
   * - G2
     - The 60-line limit binds, so a waiting record gets no reservation. A request with AllowRetry 1 that needs no line then takes the free entry ahead of the record, which waits for the next departure once a line returns.
     - medium
     - A new request with AllowRetry 1 is retried while the count of records without an entry, kept up to 3, exceeds the reservations of the cycle.
     - held_release run
     - closed: held_release passes on commit 987dabb and fails on 5f05daa, whose partition lets the CleanShared take the entry (run B20)
   * - G3
     - A departure that frees two entries sends two PCrdGrants in a row. With a forced completion ahead of them, the second left 7 cycles after the departure.
     - medium
     - A grant is offered in the cycle in which its entry is reserved, one cycle earlier than before. The second of two grants then leaves at most 6 cycles after the departure, 5 without a forced completion.
     - held_release run, and the PCrdGrant bound that the scoreboard checks in every run
     - closed: with the forced completion the grants leave 5 and 6 cycles after the departure on commit 987dabb, and 7 cycles after it on 5f05daa (run B20)
   * - G4
     - One port alone drains one line every 8 core cycles, because its 2 header bus credits allow it one header every 8 core cycles. The requirement gives one line every four core cycles for the top.
     - medium
     - No fix in this change. More header bus credits take one port to about 6.3 core cycles per line (run B16), and the rest is limited by the REQ credits that the port holds while its RetryAck store is full. The outbound RSP order sets the same limit of 8 cycles once the port refuses requests, because RetryAcks go ahead of DBIDResp and Comp, which keep a share of one flit in four, and a retried line needs four RSP flits even without that rule.
     - workload run, which prints the figure of one port alone
     - open, in the pending list
   * - K1
     - The EIB sends 3 CompData lines in consecutive cycles while the pair turns beats away, so the writer, the spare register and the input register hold all 3 credits. The EIB then takes the inbound link down and up. The activation gives 3 credits, and each waiting line later returns its own, so 6 are in play, and lines sent on them are lost (seen on a scratch bench of the replay receiver alone). The 2-credit receiver lost a line in the same case.
     - high
     - The activation gives 3 less the lines that the receiver still holds, besides the credits kept for unread lines and untaken replies. The interface says so.
     - compdata_relink: the inbound link taken down and up with 0, 1 and 2 lines at the replay receiver, then CompData to two other ports up to the credit limit, with the home failing a fourth credit
     - closed for up to 2 lines at the receiver by run B26: the run fails on d609f6b with more than 3 response credits at the first reactivation and passes on 964f704. No reactivation caught a line in the spare register, so that term of the mend is not exercised
   * - K2
     - The specification said that the Comps keep up with the drain under bounded requesters, with no run to show it and no figure for the bound.
     - low
     - The bounded groups of pair_drain judge the drain with each requester held to 48 outstanding writes, which the fabric model takes as its default.
     - pair_drain with each requester held to 48 outstanding writes
     - closed by run B25
