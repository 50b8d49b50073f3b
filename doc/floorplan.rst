Ballet-CSA floorplan
====================

The die is a rectangle with its top-right corner notched out for the emulator interface block. Five copies of the port partition ``csa_port`` stand in a row along the bottom (the long arm, ``u_port0`` at the far left), and three mirrored copies stand along the top (the short arm, ``u_port5`` to ``u_port7``). Between the rows runs the spine: a row of data SRAM pairs above the long arm, a corridor, and a row of pairs below the short arm. The two header SRAMs stand upright under the notch, beside the shared logic, and the replay link, register port and clock root face the notch.

The layout scripts are in ``flow/``. ``flow/csa_port`` and ``flow/csa_top`` hold each level's setup, floorplan, power grid and placement steps, and ``flow/lib`` the few procedures that both levels share (pin rows, scan swap and stitching, stage reports). Every size below is computed by the floorplan scripts from the netlist and the partition's abstract, so you only need to change a figure here when you change a rule.

Sizes are given in microns. Horizontal positions are multiples of 1.728 um, the common step of the M3, M5 and M7 tracks and of the 0.054 um placement site, so every partition copy, mirrored or not, lands on the same tracks. Vertical positions are multiples of 0.54 um, two rows.

Running the flow
----------------

Each level runs in stages, and each stage writes a database, a DEF and a log to the level's layout folder (``build/csa_port/layout``, ``build/csa_top/layout``). A stage is run again only when the content of its inputs changes (netlist, constraints, scripts or the previous stage's database), since make compares digests, not dates. Runs use a fixed number of threads, so they repeat exactly: eight in the partition, four in the top's floorplan and placement and eight in its later stages.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make place-port``
     - the partition's floorplan with scan flops, power grid and placement (``1_floorplan``, ``2_pdn``, ``3_place``), its chain order, and the abstract and slow-corner timing view that the top reads
   * - ``make place-top``
     - the same stages for the top, on the placed partition's views
   * - ``make layout-images``
     - a picture of each placed level (``3_place.png``)
   * - ``make check-floorplan``
     - the floorplan and scan check of both placed levels
   * - ``make check-floorplan-case``
     - the same check on a partition with a pin on a side edge, which it must refuse

Each placement stage ends with a report of slack at the slow corner (``3_place.rpt``) and a congestion estimate of a trial global route (``3_place_congestion.rpt``).

Port partition
--------------

The partition is a rectangle with no macros. Its width is fixed by the long arm (five partitions, four channels and two edge strips should fill about 500 um), so you size it by its height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Value
   * - width
     - 52 steps of 1.728 um
     - 89.856
   * - core margin
     - 2 rows on every side
     - 0.54
   * - core height
     - cell area after the scan swap at 58%, over the core width, rounded to the nearest multiple of 0.54
     - 98.82
   * - height
     - core height plus both margins
     - 99.9
   * - routing layers
     - M2 to M6
     -

The cell area counts the scan flops that replace the plain flops after the floorplan (SDFHx1 is 0.073 um2 larger than DFFHQNx1). The partition's synthesis has 30,434 cells, 8,155 of them flops, in 4,493.5 um2. The swap adds 594.5 um2, so the core must hold 5,088.0 um2, and the placer reports a starting utilization of 58.2%. Sizing the core from the synthesized area alone would start it at 66%. The partition is therefore taller than the 75 um first planned, and the die with it.

The margin between the die edge and the rows is two rows (0.54 um). It holds no cells, and the pins on the inner and outer edges are reached across it on M3 and M5.

Pins
~~~~

Every signal pin is on M3 or M5, the two vertical layers that reach a horizontal edge, taken in turn so that neighbouring pins sit on different layers. No signal pin is on a side edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, left to right
   * - outer (bottom, y = 0)
     - inbound CHI: link activation, REQ, RSP, DAT, each with its ``flitv`` and ``lcrdv``, then outbound CHI: link activation, RSP, SNP, DAT
   * - inner (top)
     - macro 0's traffic (``spn_up_wr0_*``, ``spn_dn_rd_data0``), the controller's (reads, header bus, configuration, status, resets), then ``core_clk``, ``half_clk`` and ``quarter_clk`` together at the middle, then test, ready, notification and drain signals, and macro 1's traffic (``spn_dn_rd_data1``, ``spn_up_wr1_*``)

The order of the inner edge follows the SRAM pair that stands above the partition at the top: macro 0 on the left, macro 1 on the right, and the pair's controller between them. Because the short arm is mirrored about the x axis, the same order holds for all eight copies.

Taps and power
~~~~~~~~~~~~~~

Taps are placed every 25 um along each row and at both row ends, which keeps every cell within the kit's 30 um. The grid has M1 and M2 rails on every row, M5 straps (0.12 um wide) and M6 straps (0.288 um), each pair of VDD and VSS every 5.4 um. The M6 straps are the partition's supply pins, on which the top lands its M7 straps.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Value
   * - edge strip, x
     - 3 steps, room for the port buffers
     - 5.184
   * - edge strip, top
     - 12 rows, room for the short arm's CHI buffers and hold chains
     - 6.48
   * - edge strip, bottom
     - at least 20 rows, widened until the long arm's inner edges stand 2.16 um into the 8.64 um track step
     - 14.58
   * - channel between partitions
     - 4 steps, at most 12 um
     - 6.912
   * - die width
     - 2 strips, 5 partitions, 4 channels
     - 487.296
   * - access row
     - between each partition and its SRAM row, for the partition's spine pins
     - 15.12
   * - spine height
     - two access rows, two data SRAM rows (46.8 each) and the corridor (9.54)
     - 133.38
   * - die height
     - 2 strips, 2 partitions, spine
     - 354.24
   * - notch width
     - die width less the short arm, its channels and 2 strips
     - 193.536
   * - notch depth
     - checked against the stack under the notch
     - 82.5
   * - core margin
     - 4 rows on every edge, the notch's too
     - 1.08
   * - routing layers
     - M2 to M7, only M7 over the partitions
     -

The top places each partition as a hard block from the placed partition's views: an abstract whose obstructions cover M1 to M6 over the whole partition, and a slow-corner timing model written without the port drivers (``make place-port`` writes both). The long arm's partitions stand at y = 14.58, and their copies at x = 5.184 + k x 96.768 (k = 0 to 4). The short arm's stand at y = 247.86 with the orientation MX, at the first three of those positions.

Spine and SRAMs
~~~~~~~~~~~~~~~

Each partition has about 1,360 spine pins along its inner edge, on M3 and M5. Those under an SRAM can leave only sideways, on M2, M4 and M6, so an access row of 15.12 um separates each partition from its SRAM row. About 600 wires leave on each side of the pair's gap, and the access row's M2, M4 and M6 tracks hold them with room for the power straps. Without it, the first trial route of the top asked for 370% of the tracks at the partitions' inner edges, and 20% of the die was over capacity.

Each port's pair of ``fakeram7_64x256`` (33.25 x 46.8) stands beside its partition: on the spine's bottom row for the long arm (y = 120.96) and on its top row for the short arm (y = 177.3). Macro 0 stands at the partition's left edge and is mirrored (MY), macro 1 at its right edge (R0), and each stands 3.024 um out over the channel. Their pins, which the LEF puts on the left edge on M4, then face the 29.404 um between them, where the 1,048 SRAM pins and the partition's 1,024 data wires meet, and where the pair's controller, its hold buffers and the spine's pipeline registers are placed.

The corridor between the two SRAM rows is 9.54 um from macro to macro. Most spine wires run above the SRAMs on M6, whose obstructions end at M4, and the corridor carries M4. With 7.38 um the corners of the pair next to the notch ran out of horizontal tracks (run R6), and the taller corridor routed without a marker there.

A soft placement blockage covers the access row under the notch, above ``u_port3`` and ``u_port4``. Without it the shared logic under the notch spread into that row, and the trial route asked for 142% of the tracks at the pins of ``u_port3``. With it, the trial route of the placed top asks for 127% at its tightest point and 5% of the die is over capacity. Repair can still place buffers there. Three more soft blockages, 16 um wide, cover the mouths of the two access rows and the corridor at the inner edge of ``u_pair2``'s and ``u_pair7``'s second macro, the pair next to the notch. Every wire between that pair's gap and the shared logic passes those corners, and with cells placed in them the router left over a hundred shorts there (run R6).

The first, wire-length global placement holds the registers of the drain arbiter and of the two header queue managers, and the gates that feed only them, in a region that runs from the outer macro of ``u_pair2`` to the right edge of the die and from the top of ``u_pair3`` to the top of the header SRAMs. Both units talk to all eight partitions and pairs, whose middle is ``u_pair2``'s gap, and without the region the placer left the drain arbiter there once the port disable had been added: about 3,440 nets then crossed x = 229.7 um, where the router counts some 3,000 tracks, and global routing failed. The region is removed before the timing-driven placement, because held through it, it pushed the gates that these units share with the spine into ``u_pair3``'s gap.

The two ``fakeram_256x128`` header SRAMs (16.72 x 84) cannot be turned, because their pins are on M4, so they stand upright under the notch at y = 178.56, above the pairs of ``u_port3`` and ``u_port4``. They are centred under the notch, 34.56 um apart, with the left one mirrored so that both face the queue managers between them. The notch is 82.5 um deep, and the floorplan script stops if the stack under it would not fit:

.. math::

   y_{notch} = 354.24 - 82.5 = 271.74 \geq 14.58 + 99.9 + 15.12 + 46.8 + 2.16 + 84 + 1.08 + 1.08 = 264.72

The 9.18 um above the header SRAMs give the shared logic under the notch room that a deeper notch would take away.

Keep-outs
~~~~~~~~~

Rows are cut 2.16 um beside every SRAM and partition (eight rows' height, so the router can leave each M4 pin before the first cell) and 1.08 um above and below them. Row pieces shorter than 14 um are dropped, because they would get no tap. This clears the side strips, the channels between partitions and pairs, and the strip between ``u_port7`` and the notch, so no cell can be placed there.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``chi0_*`` to ``chi4_*``
     - bottom edge, each pin straight below its partition pin, on the same layer
   * - ``chi5_*`` to ``chi7_*``
     - top edge, each pin straight above its partition pin
   * - ``scan_in[k]``, ``scan_out[k]``
     - the outer edge of partition k, in the gap just left of it, on M5, because chain k ends in ``u_portk``
   * - ``core_clk``, ``scan_clk``, ``test_mode``, ``scan_en``, ``core_rst_n``, ``eib_clk``, ``rpl_tx_*``, ``rpl_rx_*``, ``csr_*``, ``reg_clk``
     - the notch's bottom edge, in that order from the notch corner, on M3 and M5

Every port gets a buffer, which the placer puts in the edge strip between the pin and the partition.

Power
~~~~~

The top's grid has M1 and M2 rails, M5 and M6 straps as in the partition where the top has rows, M7 straps (0.544 um) with a VDD and a VSS strap every 10.8 um, and a mesh of 1.6 um straps on M8 (horizontal) and M9 (vertical) across the whole die. Signals stop at M7, so M8 and M9 carry only the supply. On M8 and M9 a VDD strap lies on every multiple of 10 um and a VSS strap 5 um beyond it, so each pad has two straps of its own net 5 um either side of its centre. Over a partition the M7 straps land on its M6 pins. The SRAMs' M4 pins are joined from the M5 straps. Vias use a cut pitch of 0.078 um from M6 to M7 and from M7 to M8, and 0.114 um from M8 to M9, because the default arrays break the V6 spacing rule and the stream's check on V8.

The top is fed at the bump array on M9. Each rail's bumps are 50 um apart in both directions, and the VSS array is offset from the VDD array by 25 um in x and y, so the first VDD bump is at (25, 25) and the first VSS bump at (50, 50). Each bump has a 16 um pad and feeds every M9 strap of its net under the pad, at the pad's centre, which gives 132 VDD and 100 VSS feed points. The power stage writes them, a line each (net, layer, x, y), to ``build/csa_top/layout/bumps.txt``. Bumps whose pad is not wholly over the die are left out.

Utilization
-----------

The partition's utilization is its cell area, taps included, over its core. The top's utilization counts its own cells and the 18 SRAMs over its core outside the partitions and the notch:

.. math::

   U_{top} = \frac{A_{cells} + A_{SRAM}}{A_{core} - 8 A_{partition}}

The check script ``scripts/check_floorplan.py`` computes both from the DEF of each stage, because sign-off's figure counts the die's bounding box and the partitions. The targets are 58% in the partition and 52% at the top when placement starts. At the top the die is set by the rows of partitions and SRAMs, so the figure comes out below its target (50.3% with the first synthesis of the top, 47,322 own cells and 6,665 um2 before the scan swap).

Scan
----

After the floorplan every DFFHQN flop is replaced by the SDFH flop of the same drive and Vt, under the same name, with its scan enable on ``scan_en``. The nine flops of the clock generator stay plain flops and on no chain. The two dividers clock at the root and are bypassed in shift mode. On a chain, each would launch shift data at the root into a flop at the leaves of the tree, a hold miss of about 0.7 ns. The seven flops of the divider stop sequencer are cleared in shift mode, except its sample of ``core_rst_n``, which follows the pin. Shift data in them could skip or shorten the divider stop of the reset that must follow shift mode, or restart ``quarter_clk`` without ``half_clk``. SDFH has only the QN output, like the flop it replaces, so shift data inverts at every stage. After the first global placement the chains are stitched by location:

- in the partition, four chains, each over a quarter of the width, running down its left half and back up its right half, so that both ends are near the scan pins on the inner edge
- at the top, eight chains through the top's own flops, five along the long arm and three along the short arm. The netlist carries chain k from ``scan_in[k]`` through the partition's four chains, and the top's part of it starts at ``u_portk/scan_out[3]`` and ends at ``scan_out[k]``. Each partition's scan input thus stays on the net that the RTL gives it, and equivalence checking compares it.

A synchronizer's first stage is always put straight ahead of its second stage, and no chain ends on one. The chain order is written to ``scan_chains.txt`` in each level's layout folder, one line per flop in shift order. Repair may put buffers or inverters into the chain wires, so a shift test must count the inverters from the netlist. ``scan_en`` and ``test_mode`` are buffered by the repair step, which holds every net to a fanout of 24. The placement step lifts their case analysis for port buffering and repair, which pass by nets held constant.

Checks
------

``make check-floorplan`` holds both placed levels to these rules, and ``make check-floorplan-case`` shows that the check refuses a partition with a pin on a side edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Checked
   * - utilization
     - starting utilization within 0.5 points of its target, from the floorplan's DEF
   * - pins
     - layers, edges as in the tables above, clock pins together at the middle, ``core_clk`` at the notch corner
   * - macros
     - partition orientation (R0, MX), SRAMs upright with their pins facing the controller, no cell inside a keep-out, channels at most 12 um
   * - chains
     - chain count, every scan flop in one chain, wiring in the recorded order through buffers, no chain ending on a synchronizer's first stage, a buffer tree on ``scan_en``
   * - layers
     - routing layer setting, no signal wire or pin above M6 (partition) or M7 (top), and no supply strap above M6 (partition) or M9 (top)

The partition's figures come from the first synthesis of its RTL. The partition's height, and with it the die's height and the notch's depth, follow from the synthesized area, so the floorplan scripts re-derive them at every synthesis.
