Ballet-CSA specification
========================

.. The sections below fix the partition boundary and the top's units. The
   remaining sections (function, floorplan, budgets) are added around them.

Partition boundary
------------------

``csa_port`` is hardened once and placed eight times (``u_port0`` to ``u_port7``). Its CHI ports are those of the interface document with the prefix ``chi_``. Its other ports are listed here.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``half_clk``, ``quarter_clk``
     - in
     - the three synchronous clocks, rising edges aligned
   * - ``core_rst_n``, ``half_rst_n``, ``quarter_rst_n``
     - in
     - domain resets from the top, synchronous to their own clocks, active low; each is registered twice more inside the partition in its own clock. ``core_rst_n`` rises at a rising edge of ``quarter_clk``, so a counter cleared by it gives the phase of ``half_clk`` and ``quarter_clk`` in the ``core_clk`` domain
   * - ``test_mode``, ``scan_en``
     - in
     - test control
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains; ``scan_out`` is tied low in the RTL and driven by the stitched chains after layout

Spine, partition to top (``half_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spine signal is launched from a register in the partition and captured by a register in the top (or by the SRAM's own input register).

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``spn_up_wr0_valid``, ``spn_up_wr0_line``, ``spn_up_wr0_data``
     - 1, 6, 256
     - write one half line into word ``line`` of macro 0 of the port's pair
   * - ``spn_up_wr1_valid``, ``spn_up_wr1_line``, ``spn_up_wr1_data``
     - 1, 6, 256
     - the same for macro 1
   * - ``spn_up_rd_valid``, ``spn_up_rd_line``
     - 1, 6
     - read word ``line`` of both macros; at most 2 reads outstanding
   * - ``spn_up_hdr_valid``, ``spn_up_hdr``
     - 1, 119
     - one packed header word toward the port's queues; needs a header bus credit
   * - ``spn_up_rdy_valid``, ``spn_up_rdy_entry``, ``spn_up_rdy_map``, ``spn_up_rdy_poison``
     - 1, 5, 1, 1
     - both halves of the full write in table entry ``entry`` are in the buffer, with the map bit and parity result of its line

The partition owns the line map. Half 0 of line L is in word L of macro ``map[L]`` and half 1 in word L of the other macro. The first half of a line that arrives from DAT chooses the macro that the partition writes next, and the second half must go to the other one. A half that cannot be written in the current ``half_clk`` cycle waits in the partition's write queue of 4 half lines. Writes from the partition are never refused by the top. Lines returned by the home (``CompData``) are always written with ``map[L]`` = 0, so the partition clears ``map[L]`` when it reserves a line for a read.

Spine, top to partition (``half_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``spn_dn_rd_valid``, ``spn_dn_rd_data0``, ``spn_dn_rd_data1``
     - 1, 256, 256
     - the words read from macro 0 and macro 1 for the oldest outstanding read, in request order
   * - ``spn_dn_ntf_valid``, ``spn_dn_ntf``
     - 1, 128
     - one message from the home for this port (``ntf_t``); a ``CompData`` line is already written when its message arrives
   * - ``spn_dn_drn_valid``, ``spn_dn_drn_rsp``, ``spn_dn_drn_entry``, ``spn_dn_drn_has_line``, ``spn_dn_drn_line``
     - 1, 1, 5, 1, 6
     - one header word of this port has left on the replay link: a request frees its table entry, ``has_line`` says that the line's data left with it (the line is then free), and either class returns one header word credit
   * - ``spn_dn_hcrd``
     - 1
     - one header bus credit returned

``spn_dn_drn_*`` is launched at the same ``quarter_clk`` edge as the ``rpl_tx_valid`` of that header, so that the partition can meet the 6-cycle ``PCrdGrant`` bound.

Credits that the partition keeps:

.. list-table::
   :header-rows: 1

   * - Credit
     - Count
     - Spent on
     - Returned by
   * - header bus
     - 2
     - ``spn_up_hdr_valid``
     - ``spn_dn_hcrd``
   * - request header words
     - 35
     - a request header
     - ``spn_dn_drn_valid`` with ``spn_dn_drn_rsp`` = 0
   * - response header words
     - 12
     - a response header, or each word of a partial write's two
     - ``spn_dn_drn_valid`` with ``spn_dn_drn_rsp`` = 1
   * - reads
     - 2
     - ``spn_up_rd_valid``
     - ``spn_dn_rd_valid``

Each port has 64 header words. Its 17 queues (16 ordering IDs and one response queue) each keep one reserved word while they are not empty, which leaves 47 words for headers: 35 for requests and 12 for responses.

Configuration and status (``quarter_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``cfg_enable``
     - 1
     - ``CTRL.port_enable`` of this port
   * - ``cfg_parity_en``
     - 1
     - ``CTRL.parity_en``
   * - ``cfg_node_id``
     - 7
     - ``NODE.node_id``
   * - ``sts_link_up``
     - 1
     - both CHI directions active
   * - ``sts_parity_errors``, ``sts_retries``
     - 16, 16
     - saturating counters for ``PORTn``

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - clock generation
     - ``core_clk``
     - root scan mux, dividers by 2 and 4 with bypass muxes, the matched ``core_clk`` path, ``eib_clk``
   * - reset controller
     - all
     - domain resets from ``core_rst_n`` in the order of the interface document
   * - SRAM pair controller, one per port
     - ``half_clk``
     - serves partition writes, return writes, drain reads and partition reads on the pair
   * - header queue manager, one per header SRAM
     - ``half_clk``
     - 17 linked-list queues per port for four ports, free list, head reads for the drain
   * - spine header bus
     - ``half_clk``
     - per-port header holding registers (2 each) onto one shared bus per header SRAM
   * - drain arbiter
     - ``quarter_clk``
     - takes one header, and the line that goes with it, per ``quarter_clk`` cycle
   * - replay transmitter and receiver
     - ``quarter_clk``
     - credits by class, activation, return writes and notifications
   * - register port
     - ``reg_clk``, ``quarter_clk``
     - four-phase handshake, synchronizers, register file

SRAM pair controller
~~~~~~~~~~~~~~~~~~~~

Each macro takes one access per ``half_clk`` cycle. The controller serves, per macro and per cycle, a partition write first, then a return write, then a drain read, then a partition read. A partition read that has waited 4 ``half_clk`` cycles goes ahead of return writes and drain reads. Return data arrives as two 256-bit beats (half 0 to macro 0, half 1 to macro 1). Drain reads return the line in half order, using the map bit of the header.

Header queues
~~~~~~~~~~~~~

Each header SRAM (``fakeram_256x128``) holds the queues of four ports, 64 words each. A word holds a packed header (119 bits) and a 9-bit next pointer. Each non-empty queue keeps one reserved word at its tail: an enqueue writes the header into the reserved word with a pointer to a newly reserved word, and a dequeue reads the head word and frees it. A request header is dequeued only when the request it is tagged with has drained, and a full write (kind 2) only when its ready bit is set. The drain arbiter keeps, per port and entry, a pending bit, the generation of the header last enqueued from that entry, and the ready, map and poison bits that ``spn_up_rdy_*`` delivers. When lines are waiting, the drain sends one line every ``quarter_clk`` cycle without a gap.
