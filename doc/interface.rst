Ballet-CSA interface
====================

Ballet-CSA connects eight CHI ports of the prototype's fabric to one replay link toward the emulator interface block (EIB). This document describes everything that can be seen at the ports of ``csa_top`` and of the port partition ``csa_port``: signals, flit formats, handshakes, credits, ordering, reset behaviour and the register map. It gives every number that a testbench needs. Field layouts are also defined as packed structures in ``rtl/common/csa_pkg.sv``, which is the machine-readable form of the tables below.

Time is counted in rising edges of ``core_clk`` (1.25 ns) unless a clock is named.

Roles
-----

On each CHI port the fabric's request nodes (RN-F caches and RN-I masters) are the requesters and the adapter stands in for the home node, which is emulated behind the EIB. The adapter receives REQ, RSP and DAT flits from the fabric and sends RSP, SNP and DAT flits to it. On the replay link the adapter sends request headers, responses and write or snoop data, and receives completions, read data, write grants and snoops from the emulated home.

``cfg_node_id`` (register ``NODE``) is the node ID of the adapter on every port. Outbound flits carry it as ``SrcID`` (RSP, SNP) or ``HomeNID`` and ``SrcID`` (DAT).

Top-level ports
---------------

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
     - 800 MHz reference clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 50 MHz register port clock, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz tester clock, used in shift mode only
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of everything except the ``reg_clk`` side of the register port, active low
   * - ``csr_rst_n``
     - in
     - 1
     - ``reg_clk``
     - synchronous reset of the ``reg_clk`` side of the register port, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - scan chains
   * - ``chiN_*``
     - in, out
     -
     - ``core_clk``
     - CHI port N (0 to 7), see below
   * - ``eib_clk``
     - out
     - 1
     -
     - ``quarter_clk`` forwarded to the EIB; every ``rpl_`` signal is timed against it
   * - ``rpl_tx_*``, ``rpl_rx_*``
     - in, out
     -
     - ``eib_clk``
     - replay link, see below
   * - ``csr_*``
     - in, out
     -
     - ``reg_clk``
     - register port, see below

CHI ports
---------

Each port N carries the signals below with the prefix ``chiN_`` at the top and ``chi_`` at the partition. Direction is seen from the adapter.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``rxlinkactivereq``
     - in
     - 1
     - fabric requests the inbound link (REQ, RSP, DAT toward the adapter)
   * - ``rxlinkactiveack``
     - out
     - 1
     - adapter acknowledges the inbound link
   * - ``txlinkactivereq``
     - out
     - 1
     - adapter requests the outbound link (RSP, SNP, DAT toward the fabric)
   * - ``txlinkactiveack``
     - in
     - 1
     - fabric acknowledges the outbound link
   * - ``rxreqflitv``, ``rxreqflit``
     - in
     - 1, 128
     - REQ flit
   * - ``rxreqlcrdv``
     - out
     - 1
     - one REQ link credit to the fabric
   * - ``rxrspflitv``, ``rxrspflit``
     - in
     - 1, 64
     - RSP flit
   * - ``rxrsplcrdv``
     - out
     - 1
     - one RSP link credit to the fabric
   * - ``rxdatflitv``, ``rxdatflit``
     - in
     - 1, 384
     - DAT flit
   * - ``rxdatlcrdv``
     - out
     - 1
     - one DAT link credit to the fabric
   * - ``txrspflitv``, ``txrspflit``
     - out
     - 1, 64
     - RSP flit
   * - ``txrsplcrdv``
     - in
     - 1
     - one RSP link credit from the fabric
   * - ``txsnpflitv``, ``txsnpflit``
     - out
     - 1, 96
     - SNP flit
   * - ``txsnplcrdv``
     - in
     - 1
     - one SNP link credit from the fabric
   * - ``txdatflitv``, ``txdatflit``
     - out
     - 1, 384
     - DAT flit
   * - ``txdatlcrdv``
     - in
     - 1
     - one DAT link credit from the fabric

A flit is transferred in every cycle in which its ``flitv`` is high. A credit is transferred in every cycle in which ``lcrdv`` is high. Every signal is sampled and driven on the rising edge of ``core_clk``.

Link activation
~~~~~~~~~~~~~~~

Each direction has its own activation handshake, and link credits exist only while that direction is active.

Inbound direction:

1. The fabric raises ``rxlinkactivereq``.
2. The adapter raises ``rxlinkactiveack`` once the port is out of reset and enabled (``CTRL.port_enable``). It then sends exactly 8 credits on each of ``rxreqlcrdv``, ``rxrsplcrdv`` and ``rxdatlcrdv``, at most one per cycle per channel. The REQ credits are sent only after a cycle in which the ``RetryAck`` store has room (see `Acceptance and retry`_).
3. The fabric sends a flit only while it holds a credit of that channel, and spends the credit with the flit.
4. To take the link down, the fabric stops sending flits, then lowers ``rxlinkactivereq``. The adapter lowers ``rxlinkactiveack`` one or two cycles later. Credits held by the fabric are void from the cycle in which the request falls, and the adapter sends no further credit. A credit can still come in the cycle after the adapter samples the request low, and it is void too.

Outbound direction:

1. The adapter raises ``txlinkactivereq`` once the port is out of reset and enabled, and only after it has seen ``txlinkactiveack`` low since the reset or the last disable.
2. The fabric raises ``txlinkactiveack`` and then sends its credits on ``txrsplcrdv``, ``txsnplcrdv`` and ``txdatlcrdv``. The adapter accepts up to 15 credits per channel.
3. The adapter sends a flit only while it holds a credit of that channel.
4. The adapter lowers ``txlinkactivereq`` when the port is disabled. The fabric then lowers ``txlinkactiveack``, and all credits that the adapter holds are void.

A reset of the adapter lowers ``rxlinkactiveack``, ``txlinkactivereq``, every ``flitv`` and every ``lcrdv`` at most 5 cycles after the first cycle in which the reset is sampled, and keeps them low until the reset has been released. No flit is accepted from that cycle on. See `Reset of the adapter alone`_.

Flit formats
~~~~~~~~~~~~

Bit 0 is the least significant bit. Fields that the adapter does not use are carried through where a flit is forwarded and are zero where the adapter builds a flit.

REQ flit, 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - QoS
   * - 10:4
     - TgtID
   * - 17:11
     - SrcID
   * - 25:18
     - TxnID
   * - 32:26
     - ReturnNID
   * - 40:33
     - ReturnTxnID
   * - 47:41
     - Opcode
   * - 50:48
     - Size
   * - 98:51
     - Addr
   * - 99
     - NS
   * - 100
     - LikelyShared
   * - 101
     - AllowRetry
   * - 103:102
     - Order
   * - 107:104
     - PCrdType
   * - 111:108
     - MemAttr
   * - 112
     - SnpAttr
   * - 117:113
     - LPID
   * - 118
     - Excl
   * - 119
     - ExpCompAck
   * - 120
     - TraceTag
   * - 127:121
     - RSVDC

RSP flit, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - QoS
   * - 10:4
     - TgtID
   * - 17:11
     - SrcID
   * - 25:18
     - TxnID
   * - 30:26
     - Opcode
   * - 32:31
     - RespErr
   * - 35:33
     - Resp
   * - 38:36
     - FwdState
   * - 46:39
     - DBID
   * - 50:47
     - PCrdType
   * - 51
     - TraceTag
   * - 63:52
     - reserved

SNP flit, 96 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - QoS
   * - 10:4
     - SrcID
   * - 18:11
     - TxnID
   * - 25:19
     - FwdNID
   * - 33:26
     - FwdTxnID
   * - 38:34
     - Opcode
   * - 83:39
     - Addr[47:3]
   * - 84
     - NS
   * - 85
     - DoNotGoToSD
   * - 86
     - RetToSrc
   * - 87
     - TraceTag
   * - 95:88
     - reserved

DAT flit, 384 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - QoS
   * - 10:4
     - TgtID
   * - 17:11
     - SrcID
   * - 25:18
     - TxnID
   * - 32:26
     - HomeNID
   * - 36:33
     - Opcode
   * - 38:37
     - RespErr
   * - 41:39
     - Resp
   * - 44:42
     - DataSource
   * - 52:45
     - DBID
   * - 54:53
     - CCID
   * - 56:55
     - DataID
   * - 57
     - TraceTag
   * - 63:58
     - reserved
   * - 95:64
     - BE, one bit per byte of Data
   * - 351:96
     - Data
   * - 383:352
     - DataCheck, odd parity of each byte of Data (bit i covers Data[8i+7:8i])

A 64-byte line travels as two DAT flits. DataID 0 carries bytes 0 to 31 (half 0) and DataID 2 carries bytes 32 to 63 (half 1). The two flits of a line may arrive in either order and may be interleaved with the flits of other lines in any way.

Opcodes
~~~~~~~

The adapter accepts the REQ opcodes below. Any other REQ opcode is answered as a dataless request (``Comp`` from the home) and is forwarded with its opcode unchanged.

.. list-table::
   :header-rows: 1

   * - Class
     - Opcodes (value)
     - Line reserved
     - Completion to the requester
   * - read
     - ReadShared (0x01), ReadClean (0x02), ReadOnce (0x03), ReadNoSnp (0x04), ReadUnique (0x07)
     - yes
     - ``CompData``, two DAT flits
   * - dataless
     - CleanShared (0x08), CleanInvalid (0x09), MakeInvalid (0x0A), CleanUnique (0x0B), MakeUnique (0x0C), Evict (0x0D)
     - only with ExpCompAck
     - ``Comp``
   * - write
     - WriteEvictFull (0x15), WriteCleanFull (0x17), WriteUniquePtl (0x18), WriteUniqueFull (0x19), WriteBackPtl (0x1A), WriteBackFull (0x1B), WriteNoSnpPtl (0x1C), WriteNoSnpFull (0x1D)
     - yes
     - ``DBIDResp`` then ``Comp``, or ``CompDBIDResp`` for a copy-back

Copy-back writes are WriteBackFull, WriteBackPtl, WriteCleanFull and WriteEvictFull. RSP opcodes: SnpResp 0x1, CompAck 0x2, RetryAck 0x3, Comp 0x4, CompDBIDResp 0x5, DBIDResp 0x6, PCrdGrant 0x7. SNP opcodes: SnpShared 0x01, SnpClean 0x02, SnpOnce 0x03, SnpUnique 0x07, SnpCleanShared 0x08, SnpCleanInvalid 0x09, SnpMakeInvalid 0x0A. DAT opcodes: SnpRespData 0x1, CopyBackWrData 0x2, NonCopyBackWrData 0x3, CompData 0x4.

Transaction flows
-----------------

Acceptance and retry
~~~~~~~~~~~~~~~~~~~~

Each port has a transaction table of 16 entries. A REQ flit is accepted into the table when an entry is free, a buffer line is free (if the request needs one) and the port holds a request header credit toward its ordering queue. Otherwise the request is retried:

- A request with AllowRetry 1 that cannot be accepted is answered with ``RetryAck`` (PCrdType 0). The port records the requester's SrcID in its P-credit queue of 64 entries.
- When an entry is freed and the P-credit queue is not empty, the entry is reserved for the oldest recorded requester, and ``PCrdGrant`` (PCrdType 0, TgtID the requester's SrcID) is sent.
- A request with AllowRetry 0 uses a reserved entry. The fabric sends such a request only after a ``PCrdGrant``.

``RetryAck`` records wait in a store of 24 records. A record waits from the cycle in which its request arrives to the cycle before the one in which its ``RetryAck`` is sent. The store has room in a cycle in which fewer than 16 records of requests that arrived in earlier cycles wait. The credit of a REQ flit is returned only after a cycle, from the flit's arrival on, in which the store has room, so the store always has room for every flit that the fabric can send on the 8 credits it may hold. The outbound RSP channel serves ``PCrdGrant`` first, then ``RetryAck``, then ``DBIDResp``, ``CompDBIDResp`` and ``Comp``. While the last class waits, at least one of every four RSP flits sent is from it.

Link credit bounds
~~~~~~~~~~~~~~~~~~

- The credit of an inbound RSP or DAT flit is returned at most 4 cycles after the cycle in which the flit arrives, whatever the state of the port.
- The credit of an inbound REQ flit is returned at most 4 cycles after the flit arrives, or in the cycle after the credit before it if that is later, as long as the ``RetryAck`` store has room in the cycle in which the flit arrives.
- For a flit that arrives before the 8th initial credit, the bound counts from the cycle after that credit, and the credits then owed leave one per cycle.
- ``PCrdGrant`` is sent at most 6 cycles after the header of the entry that it reuses leaves on the replay link (the rising edge of ``eib_clk`` at which ``rpl_tx_valid`` rises with it), provided that the port holds an RSP link credit and a buffer line is free for the retried request. A grant reserves both an entry and a line, so the retried request is always accepted. An entry that is held back, because an open request's tag names it with the generation that its next use would take, gives no grant when its header leaves. It is free again when the header of that request leaves, and the bound of its ``PCrdGrant`` then counts from that departure, so one departure can give two grants.

Credits are not tagged. The k-th credit that the adapter returns on a channel after its first 8 belongs to the k-th flit that it received on that channel.

While requests are being retried, ``PCrdGrant`` and the guaranteed share of the third class can each take one RSP flit in every four cycles, so the ``RetryAck`` store is certain to drain only two records in every four cycles. A burst of retried requests at one per cycle therefore fills it by one record every two cycles, after the 3 cycles that the first ``RetryAck`` takes to be sent, and the REQ credit bound holds for a retry burst of up to 28 requests, starting with an empty store. A longer burst is slowed by withheld REQ credits but loses nothing.

Reads
~~~~~

1. The request is accepted into an entry and a buffer line is reserved. Its header is sent to the ordering queue of its ordering ID.
2. The header leaves on the replay link, and the entry is freed.
3. The home returns ``CompData`` with the line. The adapter sends two DAT flits (``CompData``, TxnID the requester's TxnID, DBID the line number, Resp from the home, HomeNID the adapter's node ID). CompData flits carry BE with every bit set.
4. If ExpCompAck was set, the requester sends ``CompAck`` with TxnID equal to that DBID. CompAck may come as soon as the first CompData flit has been sent. The adapter forwards it to the home and frees the line. Otherwise the line is freed once both DAT flits have been sent.

Dataless requests
~~~~~~~~~~~~~~~~~

The header is sent as for a read. The home returns ``Comp``, which the adapter sends on RSP (TxnID the requester's TxnID, Resp from the home). A dataless request with ExpCompAck set reserves a line, whose number is the DBID of the ``Comp``, and the following ``CompAck`` is forwarded as for a read. Every ``Comp`` carries as its DBID the line that the home echoes.

Writes
~~~~~~

Full writes that are not copy-backs (WriteNoSnpFull, WriteUniqueFull) take one message to the home:

1. The request is accepted into an entry and a buffer line is reserved. Its header goes to its ordering queue.
2. The adapter sends ``DBIDResp`` with DBID equal to the line number. The port holds at most 4 open data transfers (writes given a DBID and snoops issued whose data or response has not yet arrived). A ``DBIDResp`` that would exceed this waits. The ``DBIDResp`` flits of these writes leave at least 4 cycles apart. Grants that the home gives (``DBIDResp`` and ``CompDBIDResp`` of the writes below) are not spaced. A ``DBIDResp``, a ``CompDBIDResp`` or the issue of a snoop can also be delayed by the port's buffer traffic, and a ``Comp`` queued behind a delayed ``CompDBIDResp`` or ``DBIDResp`` is delayed with it.
3. The requester sends two DAT flits with TxnID equal to the DBID. Each half is written into the buffer as it arrives.
4. The header leaves on the replay link with its line once both halves are in, and not before. The entry and the line are then freed.
5. The home sends ``Comp``, which the adapter forwards as for a dataless request.

Copy-backs (WriteBackFull, WriteBackPtl, WriteCleanFull, WriteEvictFull) and partial writes (WriteUniquePtl, WriteNoSnpPtl) take two messages, so that the home orders them before their data is released:

1. The request is accepted into an entry and a buffer line is reserved. Its header goes to its ordering queue.
2. The header leaves on the replay link without data, and the entry is freed.
3. The home grants the write. For a copy-back the adapter then sends ``CompDBIDResp``, otherwise ``DBIDResp``, with DBID equal to the line number, within the limit of 4 open data transfers.
4. The requester sends two DAT flits with TxnID equal to the DBID.
5. Once both halves are in, the port sends a write-data response with the line to the home. A partial write (WriteUniquePtl, WriteNoSnpPtl or WriteBackPtl) adds a second header word with the 64 byte enables, which leaves right after the write data.
6. The line is freed once its data has left. For a write that is not a copy-back, the home then sends ``Comp``, and the adapter forwards it.

The adapter never completes a write by itself, and a copy-back's data is released only after the home has granted it.

Snoops
~~~~~~

1. The home sends a snoop for the port. The port holds up to 4 snoops. It issues the snoop when a line is free to reserve for its data, with TxnID equal to 64 plus the line number, and SrcID the adapter's node ID.
2. The requester answers with ``SnpResp`` on RSP or with two ``SnpRespData`` DAT flits, with that TxnID.
3. ``SnpResp`` is forwarded to the home and frees the line. ``SnpRespData`` is written into the line and forwarded with it once both halves are in.

Inbound DAT flits are matched to their write or snoop by TxnID alone: TxnID[6] selects a snoop, TxnID[5:0] is the line.

Parity and errors
~~~~~~~~~~~~~~~~~

DataCheck of every inbound DAT flit is checked when ``CTRL.parity_en`` is 1. A flit with a wrong byte parity is written as received, and the response or write data that carries its line goes to the home with the poison bit set. The port's error counter (register ``PORTn``) counts the flit. DataCheck of every outbound DAT flit is generated from its Data. A flit whose TxnID names no open transfer is counted in the same counter, whatever ``parity_en`` is, and dropped, and its credit is returned.

Ordering
~~~~~~~~

- Requests that one port accepts for the same 64-byte line leave on the replay link in the order of acceptance, whatever their ordering IDs. A line is Addr[47:6] together with NS.
- Requests that one port accepts with the same ordering ID leave in the order of acceptance. The ordering ID is SrcID[3:0].
- Responses (``CompAck``, ``SnpResp``, ``SnpRespData``, write data) leave independently of requests. A response is never held behind a request.
- There is no order between ports, and none between different lines with different ordering IDs of one port.
- Completions, read data and snoops that the home returns for a port are delivered to the fabric in the order in which the home sent them, per channel.

Replay link
-----------

The replay link runs at ``quarter_clk`` (200 MHz). ``eib_clk`` is that clock forwarded, and every ``rpl_`` signal is launched and captured on its rising edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``rpl_tx_linkactivereq``
     - out
     - 1
     - adapter requests the outbound replay link
   * - ``rpl_tx_linkactiveack``
     - in
     - 1
     - EIB acknowledges it
   * - ``rpl_tx_valid``, ``rpl_tx_hdr``
     - out
     - 1, 128
     - one message header
   * - ``rpl_tx_data_valid``, ``rpl_tx_data``
     - out
     - 1, 512
     - the line that goes with the header; bits 255:0 are half 0
   * - ``rpl_tx_reqcrd``, ``rpl_tx_rspcrd``
     - in
     - 1
     - one request or one response credit from the EIB
   * - ``rpl_rx_linkactivereq``
     - in
     - 1
     - EIB requests the inbound replay link
   * - ``rpl_rx_linkactiveack``
     - out
     - 1
     - adapter acknowledges it
   * - ``rpl_rx_valid``, ``rpl_rx_hdr``
     - in
     - 1, 128
     - one message header from the home
   * - ``rpl_rx_data_valid``, ``rpl_rx_data``
     - in
     - 1, 512
     - the line of a ``CompData``
   * - ``rpl_rx_rspcrd``
     - out
     - 1
     - one response credit to the EIB
   * - ``rpl_rx_snpcrd``, ``rpl_rx_snpcrd_port``
     - out
     - 1, 3
     - one snoop credit for the named port

The activation handshakes follow the CHI rules above. The adapter raises ``rpl_tx_linkactivereq`` after reset and the EIB then gives its credits. The EIB gives at least 2 response credits. The EIB raises ``rpl_rx_linkactivereq`` and, once the adapter acknowledges it, the adapter gives the response credits that it does not keep for ``CompData`` lines that it has not yet written, unread ``CompData`` lines or untaken replies (3 when it keeps none), and, for each enabled port, one snoop credit for every free place of the port's snoop queue (4 when the port holds no snoop), one per cycle. A message without a line gives its response credit back in the second cycle after the one in which it arrived, unless the adapter keeps the credit (see `Emulated home obligations`_), so the EIB can spend that credit again at the third ``eib_clk`` edge after the one at which it spent it. A ``CompData`` gives its credit back once its line is written. After that, a port's snoop credit is given back when the port's SnpResp or SnpRespData for the snoop leaves on the outbound replay link, so the EIB can have at most 4 snoops outstanding at a port.

Outbound messages
~~~~~~~~~~~~~~~~~

At most one message leaves per cycle. A request-class message spends a request credit and a response-class message a response credit. ``rpl_tx_hdr`` is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - kind
     - 0 read, 1 request without data (dataless, and the first message of a copy-back or partial write), 2 full write with its data, 3 CompAck, 4 SnpResp, 5 SnpRespData, 6 write data of a copy-back or partial write, 7 byte enables of a partial write (WriteUniquePtl, WriteNoSnpPtl or WriteBackPtl)
   * - 3
     - rsp_class
     - 1 for kinds 3 to 7
   * - 8:4
     - entry
     - table entry of a request
   * - 9
     - gen
     - generation of that entry
   * - 10
     - tag_valid
     - the request waits for an older request to the same line
   * - 15:11
     - tag_entry
     - the entry of that older request
   * - 16
     - tag_gen
     - its generation
   * - 23:17
     - srcid
     - requester's SrcID
   * - 31:24
     - txnid
     - requester's TxnID, or the DBID of a ``CompAck``
   * - 38:32
     - opcode
     - CHI opcode (REQ opcode for kinds 0 to 2 and 6, else RSP or DAT opcode)
   * - 86:39
     - addr
     - address
   * - 89:87
     - size
     - Size
   * - 90
     - ns
     - NS
   * - 94:91
     - memattr
     - MemAttr
   * - 95
     - excl
     - Excl
   * - 96
     - expcompack
     - ExpCompAck
   * - 98:97
     - resperr
     - RespErr of a response
   * - 101:99
     - resp
     - Resp of a snoop response, or of a copy-back's write data
   * - 109:102
     - homtxnid
     - the home's TxnID of the snoop that a snoop response answers
   * - 115:110
     - line
     - buffer line
   * - 116
     - has_line
     - the message refers to a line
   * - 117
     - map
     - reserved, 0 at the link
   * - 118
     - poison
     - data carries a parity error
   * - 119
     - port_reset
     - 1 for the port reset message of `Port disable`_, which has kind 3, ``rsp_class`` 1 and every other field 0 but ``port``
   * - 124:120
     - reserved
     - 0
   * - 127:125
     - port
     - CHI port number

The byte-enable word (kind 7) follows its write data immediately and is laid out as: kind in 2:0, rsp_class in 3, srcid in 10:4, line in 16:11, byte enables of bytes 0 to 63 in 80:17, and port in 127:125.

Inbound messages
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - kind
     - 0 CompData, 1 Comp, 2 write grant (DBIDResp), 3 copy-back grant (CompDBIDResp), 4 snoop, 5 port reset done (every other field 0 but ``port``)
   * - 9:3
     - srcid
     - requester's SrcID, echoed from the request
   * - 17:10
     - txnid
     - requester's TxnID, echoed
   * - 23:18
     - line
     - the buffer line, echoed from the request
   * - 26:24
     - resp
     - Resp for the requester
   * - 28:27
     - resperr
     - RespErr for the requester
   * - 36:29
     - homtxnid
     - the home's TxnID of a snoop
   * - 41:37
     - snpopcode
     - SNP opcode
   * - 89:42
     - addr
     - snoop address
   * - 90
     - rettosrc
     - RetToSrc
   * - 91
     - ns
     - NS
   * - 124:92
     - reserved
     - 0
   * - 127:125
     - port
     - CHI port number

Kinds 0 to 3 and 5 spend a response credit and kind 4 a snoop credit of its port. ``CompData`` carries its line on ``rpl_rx_data`` in the same cycle.

Emulated home obligations
~~~~~~~~~~~~~~~~~~~~~~~~~

- The home sends no snoop for a line to a requester between its ``CompData`` or ``Comp`` to that requester for the line and the forwarded ``CompAck``.
- The home grants a copy-back only when it will send no snoop for that line to the requester before the write data arrives.
- The home answers every request header exactly once (``CompData``, ``Comp`` or a grant, and ``Comp`` after the write data of a non-copy-back write).
- The EIB returns request and response credits of the outbound replay link without waiting for a response credit of the inbound link. The adapter keeps a response credit while a port has more than 2 of the home's Comp, DBIDGrant and CompDBIDGrant waiting, or more than one ``CompData`` line whose read has not been served, and frees it only as the port drains them, which can need the outbound link.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and then raises ``csr_req``. The adapter performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read. The host then lowers ``csr_req``, and the adapter lowers ``csr_ack``. The host must hold ``csr_write``, ``csr_addr`` and ``csr_wdata`` while ``csr_req`` is high, and must not raise ``csr_req`` again before ``csr_ack`` is low. An access takes at most 16 ``reg_clk`` cycles from the rise of ``csr_req`` to the rise of ``csr_ack``.

The registers are 32 bits wide and live in the ``quarter_clk`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xC5A00001
     - identification
   * - 0x04
     - ``CTRL``
     - RW
     - 0x000001FF
     - 7:0 ``port_enable`` (one bit per port), 8 ``parity_en``
   * - 0x08
     - ``NODE``
     - RW
     - 0x00000010
     - 6:0 ``node_id``
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x00000000
     - 7:0 link up per port (both CHI directions active), 8 replay link out active, 9 replay link in active
   * - 0x10 + 4n
     - ``PORTn``
     - RO
     - 0x00000000
     - port n (0 to 7): 15:0 DAT flits with a parity error (while ``parity_en`` is 1) or naming no open transfer, each counted once, 31:16 requests answered with ``RetryAck``, each counted when it arrives, both saturating
   * - 0x30
     - ``SCRATCH``
     - RW
     - 0x00000000
     - free for software

Bits outside the listed fields read 0, and writes to them are ignored. A write to a read-only or unmapped address is ignored. A read of an unmapped address returns 0. Disabling a port resets that port, as `Port disable`_ describes.

Clocks, modes and resets
------------------------

``half_clk`` and ``quarter_clk`` are ``core_clk`` divided by 2 and 4 at the top, with rising edges aligned to rising edges of ``core_clk``. In shift mode (``test_mode`` and ``scan_en`` high) ``scan_clk`` replaces ``core_clk`` and the dividers are bypassed, so every clock of the design carries ``scan_clk``.

Reset of the adapter alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` resets the whole adapter except the ``reg_clk`` side of the register port. Its minimum length is 32 cycles of ``core_clk``. While it is low:

- ``half_clk`` and ``quarter_clk`` finish their current high phase, stay low for at least 4 ``core_clk`` cycles, and then run again from a rising edge aligned to ``core_clk``. ``eib_clk`` never has a high or low phase shorter than 2.5 ns.
- Every CHI port and both replay link directions are taken down as described above. Every credit held on either side is void. The CHI outputs are low at most 5 ``core_clk`` cycles after the first cycle in which the reset is sampled. Flits sent before the fall are well formed, and the fall abandons their transactions. The replay link outputs follow the stopped ``quarter_clk`` and are low at most 16 ``core_clk`` cycles after it, so the EIB must not judge them earlier.
- The register port starts no access. An acknowledge that was already on its way to ``reg_clk`` can still appear up to 4 ``reg_clk`` cycles after the reset is first sampled. ``csr_ack`` never falls while ``csr_req`` is high, and an access that has been acknowledged is not performed again.

After ``core_rst_n`` rises, the top's reset controller releases the ``quarter_clk`` domain first, then the ``half_clk`` domain one ``quarter_clk`` cycle later, then the ``core_clk`` domain one ``quarter_clk`` cycle after that. Each partition adds two stages in each domain. The adapter raises its link requests and acknowledges at most 64 ``core_clk`` cycles after ``core_rst_n`` rises.

The fabric must treat the fall of ``rxlinkactiveack`` or ``txlinkactivereq`` outside its own deactivation as a reset of the adapter. It discards its credits for that direction in the cycle in which it sees the fall, abandons every transaction outstanding at the adapter, and lowers ``txlinkactiveack`` once ``txlinkactivereq`` is low. It may keep ``rxlinkactivereq`` high. A reset keeps ``rxlinkactiveack`` low for at least 27 cycles, so the fall is always seen. Requesters then hold no line of the emulated memory that they obtained through the adapter. The EIB must do the same on the replay link, and the emulated home must abandon every transaction of the adapter.

``csr_rst_n`` resets only the ``reg_clk`` side of the register port. Its minimum length is 4 cycles of ``reg_clk``. An access in progress is abandoned on the ``reg_clk`` side. The host must lower ``csr_req`` during the reset. Registers keep their values.

Port disable
~~~~~~~~~~~~

Clearing a port's bit in ``CTRL.port_enable`` resets that port alone, and setting it again starts the port exactly as after ``core_rst_n``. The other ports keep running throughout. The table gives the outcome for everything that the port holds when the disable takes effect. That is at most 12 ``core_clk`` cycles after the ``quarter_clk`` edge at which the register write takes effect, which comes before ``csr_ack`` rises.

.. list-table::
   :header-rows: 1

   * - State of the port
     - Outcome
   * - CHI links, both directions
     - ``txlinkactivereq``, ``rxlinkactiveack``, every ``flitv`` and every ``lcrdv`` fall together, in the same cycle. No flit is sent in a cycle in which ``txlinkactivereq`` is low, and a flit that the port had decided to send in that cycle is not sent. Every credit held on either side is void.
   * - requests in the transaction table, open write transfers, RetryAck and PCrdGrant records
     - lost, with no response on the fabric
   * - requests not yet sent to the home, and write data not yet sent
     - discarded at the adapter. The home never sees them
   * - requests and write data already sent to the home
     - abandoned by the home when it receives the port reset message
   * - the home's messages for the port (``CompData``, ``Comp``, grants, snoops), already queued or still arriving
     - discarded until the home's port reset done message. Each discarded message's response credit is returned at once. A discarded snoop returns no snoop credit, because the home voids the port's snoop credits at the port reset message
   * - status
     - the port's ``PORTn`` counters and its ``STATUS`` link bit read 0, and the counters count again from 0 after the port is enabled

The adapter then sends one port reset message for the port on the outbound replay link (`Outbound messages`_), after every message of the port that it had already granted, and waits for the home's port reset done message for the port (`Inbound messages`_). When that arrives, it gives the port's 4 snoop credits to the EIB again. Once the bit is set again, the port leaves reset as after ``core_rst_n``: it raises ``txlinkactivereq`` once ``txlinkactiveack`` is low, acknowledges ``rxlinkactivereq`` whenever it is high, and sends 8 credits on each inbound channel. A bit set again before the home's answer takes effect after it. The port stays in reset for at least 8 ``quarter_clk`` cycles (32 ``core_clk`` cycles), the minimum length of ``core_rst_n``, and longer while the home has not answered. From the port reset message to the answer the adapter gives no snoop credit of the port.

The home must treat the port reset message as the adapter's reset for that port alone. It abandons every transaction of the port's requesters, expects no more write data, ``CompAck`` or snoop response from the port, treats the port's requesters as holding no line, and voids the port's snoop credits. Snoops that the home sent to other ports for a request of the disabled port still complete, with their data. The home sends port reset done for the port after its last other message for the port, and sends nothing more for the port until the port sends a new request.

Leaving shift mode
~~~~~~~~~~~~~~~~~~

After ``test_mode`` and ``scan_en`` fall, ``core_rst_n`` must be held low for its minimum length before any traffic, so that the dividers restart in phase. Hold ``csr_rst_n`` low for at least 4 ``reg_clk`` cycles with ``reg_clk`` running before ``core_rst_n`` rises, so that the ``reg_clk`` side of the register port leaves shift mode reset too.
