Runs
====

Each row is one run of the flow or of sign-off. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty in, before the clock tree unless the stage says otherwise. A dash means the stage does not give the figure. The record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `S1 first synthesis`_
     - work tree before 579ca60
     - csa_port
     - synthesis
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - 29,778 cells, 4,418 um2
   * - `S1 first synthesis`_
     - work tree before 2863760
     - csa_top
     - synthesis
     - not timed (see record)
     - -
     - -
     - -
     - -
     - 45,871 own cells, 6,414 um2
   * - `P1 first placement`_
     - work tree before 2863760
     - csa_port
     - global and detailed placement
     - +88
     - 0
     - -
     - 1% of the die over 100%
     - -
     - 31,475 cells, 60.2% placed
   * - `P1 first placement`_
     - work tree before 2863760
     - csa_top
     - global and detailed placement
     - -107
     - -1.23
     - -
     - 44% of the die over 100%
     - -
     - 101,294 cells, 57.5% placed
   * - `C1 integration run`_
     - 6b7f884 with the bench of the work tree
     - csa_port
     - global and detailed placement
     - +18
     - 0
     - -
     - 0.0998 (placement density)
     - -
     - 31,557 cells, 5,147 um2
   * - `P2 chained spine buses`_
     - 6c3f674
     - csa_top
     - global and detailed placement
     - +155
     - 0
     - -
     - 21% of the die over 100%
     - -
     - 92,665 cells, 50.3% starting, 56.6% placed
   * - `B2 bench on the fixed RTL`_
     - RTL 4a0ce2d, testbench 4564d6b
     - csa_top (partition in place)
     - bench, 12 runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - R1 first route of csa_port (its own record)
     - a333d4f with the layout scripts of a0749a4
     - csa_port
     - routed, filled, GDS, whole sign-off
     - +159
     - 0
     - +1.6 ps (shift, FF), +9.2 ps (func, FF)
     - 0
     - 0 router, 0 deck (18,856 stock markers)
     - 35,932 cells, 5,561 um2, 65.0%
   * - `R2 whole sign-off of csa_port`_
     - a4096c3
     - csa_port
     - routed, GDS, whole sign-off (25 checks pass, 3 fail)
     - +159
     - 0
     - +1.6 ps (shift, FF), +9.2 ps (func, FF)
     - 0
     - 0 (18,856 stock markers)
     - 35,932 cells, 65.0%
   * - `P3 top floorplan for routing`_
     - work tree after 74c53b7
     - csa_top
     - global and detailed placement, trial route
     - +268
     - 0
     - -
     - 5% of the die over 100%, 127% at the tightest spot
     - -
     - 83,898 cells, 41.9% starting, 45.1% placed
   * - `R3 partition sign-off with records`_
     - 2bdf849 (partition layout of a4096c3)
     - csa_port
     - whole sign-off (26 checks pass, 2 open)
     - +158.5
     - 0
     - +1.6 ps (shift, FF)
     - 0
     - 0 (18,856 stock markers)
     - 29,107 synthesized cells, 5,560.9 um2
   * - `R4 first route of csa_top`_
     - aa90849
     - csa_top
     - clock tree, routed, filled, GDS, whole sign-off (15 pass, 13 fail)
     - -228 (dividers)
     - -0.45
     - -719 ps (func, divider scan path)
     - 0
     - 2,190 router markers (2,067 at the notch's pins)
     - 94,921 cells, 11,646 um2
   * - `R5 partition with crossing margin`_
     - 719367c
     - csa_port
     - routed, views, GDS, whole sign-off (25 checks pass, 2 open)
     - +179.0
     - 0
     - +4.6 ps
     - 0
     - 0 router, 0 deck
     - 29,107 synthesized cells, 5,863.6 um2, 68.5% final
   * - `R6 second route of csa_top`_
     - b6a3376
     - csa_top
     - clock tree, global and detailed route (extraction refused)
     - +229 (after the tree)
     - 0
     - +8.3 ps after the tree
     - 0
     - 2,273 router markers, 2,072 of them at the notch's pins
     - 83,845 cells after the tree, 10,764 um2
   * - `B3 bench against the mutants' survivors`_
     - 10c1db0, testbench 3e048ba
     - both
     - bench, mutants
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs in about 28 s
   * - `R7 top with the wider corridor`_
     - 335fe20, sign-off from 33a9001
     - csa_top
     - routed, extracted, GDS, partial sign-off (not finished)
     - +234 (flow), +93.8 (flat)
     - 0
     - +4.2 ps func (flow), -339 ps shift (sign-off)
     - 0
     - 2,067 router markers, all at the notch's pins
     - 1,236,743 cells with fill, 44,156 um2
   * - `R8 clocks balanced in both modes, ECO stage`_
     - 90cd393
     - csa_port
     - routed, extracted, GDS, whole sign-off
     - +134.0 (sign-off)
     - 0
     - +7.3 ps (sign-off)
     - 0
     - 0
     - 5,755 um2 of cells, 10.33 mW
   * - `R8 clocks balanced in both modes, ECO stage`_
     - 950218c (partial sign-off from 11db8b2)
     - csa_top
     - routed, ECO, extracted, GDS, partial sign-off
     - +212 (flow), +96.0 (flat)
     - 0
     - +7.5 ps func (flow), +11.8 ps func FF (flat), +5.9 / -3.6 ps shift SS / FF (flat)
     - 0
     - 2,067 router markers, all at the notch's pins
     - 1,234,754 cells with fill, 44,156 um2
   * - `F1 first full sign-off`_
     - f1ea4bf, ``make signoff``
     - csa_port
     - rebuilt from RTL, GDS, whole sign-off
     - +134.0 (sign-off)
     - 0
     - +7.3 ps (sign-off)
     - 0
     - 0
     - 5,755 um2 of cells, 10.33 mW
   * - `F1 first full sign-off`_
     - f1ea4bf, ``make signoff``
     - csa_top
     - rebuilt from RTL, GDS, whole sign-off
     - +235.3 (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - 0
     - 2,067 router markers, all at the notch's pins
     - 1,234,754 cells with fill, 44,156 um2

B3 bench against the mutants' survivors
---------------------------------------

The partition's mutants stood at 22 of 30 caught since run R2. Each survivor was read against the specification and the interface, and the existing runs were given the checks and the traffic that reach it, without adding a run. ``make bench`` passes 12 of 12 in about 28 s, with credit_return_cycles 4, pcrdgrant_cycles 6 and drain_cycles_per_line 4.00 at worst. ``signoff run --only mutants -j 4`` on the final bench gave::

  csa_port  PASS  mutants  28 of 30 (93%), 18 of 20 in control, 295 s
  csa_top   PASS  mutants  26 of 30, 14 of 20 in control (exactly at its bar), 1,111 s

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check that now catches it
   * - 5, free_slots bit 0 stuck at 0
     - read_starve fills the table with write data held back, and every port must open exactly 4 transfers and still send the dataless Comp
   * - 10, held[0] inverted
     - a credit check at every quiet point, and a retry burst sent one request at a time with RSP credits held, one flit past a full RetryAck store, whose withheld REQ credit must come back
   * - 12, response words starting at 4
     - header_wrap holds the EIB's response credits, and 20 copy-backs must get CompDBIDResp
   * - 15, ntf_addr[23] stuck at 0
     - header_wrap sends snoops with full-width addresses
   * - 24, a line's CompAck wait never set
     - snoop_race asks for CompAck on its 60 held reads
   * - 27, answered not cleared when a snoop opens
     - snoop_data lets queued snoops reuse the last free transfer slot at once
   * - 91 (control)
     - snoop_data counts a data half right after each SnpResp as an error

Four survivors remain. Mutant 21 needs line 63 as a request's line, which cannot happen because snoops hold at most 4 lines. Mutant 28 needs a requester to answer one snoop with both SnpResp and SnpRespData, for which the interface gives no outcome. Mutant 106 only clears a flag on a free line. Mutant 107 needs a snoop waiting in the cycle in which the link falls on a port disable, and no test for it is written. The first bench change reshuffled the random traffic and cost the top three kills (23 of 30), so three directed tests were added: partial copy-backs, snoops of clean unique lines, and snoops with SNP credits held back.

The synthesized partition was also simulated with this bench outside sign-off. From the all-ones start state the replay link checks now pass, and 11 runs pass. read_starve fails the bench's read return bound at 59 cycles against 52. The RTL misses it from a zero start too, at 53 to 57 cycles with seeds 8, 9 and 12, because the half of a returned line for macro 0 is turned away twice, 8 cycles apart, by the port's own writes. The bench allows 8 cycles for that wait, and the specification gives return writes no bound, so the bound or the specification must change. The check stays as it is. Coverage was not measured with this bench, and no whole gate-level run with it has been made.

F1 first full sign-off
----------------------

``make signoff FULL_BUILD=/var/cache/csa/full SIGNOFF_JOBS=8`` ran from a clean checkout of f1ea4bf. It rebuilt both levels from RTL, and the top's final DEF came out identical to that of run R8. Each level was then signed off in full with ``--record``, and the project's scripts ran on the final netlists and layouts.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - layout, both levels, synthesis to GDS
     - 14 steps pass, in 5 minutes
   * - sign-off, csa_port
     - SIGNOFF OPEN, 26 passed, gatesim open, 18 minutes
   * - sign-off, csa_top
     - SIGNOFF OPEN, 26 passed, gatesim, size and levels open, 110 minutes
   * - scan shift, phase, four-state, measurements, floorplan check, partition timing
     - pass
   * - top timing (flat)
     - fails shift-mode hold at FF by 3.6 ps on eib_clk's output (see R8)

Every check that R7 left open on the layout (electrical, slack in shift mode, clocks, routing, levels unjudged) now passes, except levels, which stays open while the partition's own run is open. DRC passed on the windows that the deck ran, the M8 and M9 mesh included. gatesim fails read_starve on the final netlist from a random start state too (53 cycles), besides the all-ones state (59 cycles), which design review row W1 explains. The top's mutants pass their bar and leave survivors 5, 6, 12 and 20, and 90, 91, 95, 99, 107 and 109 in control. No new test was written for them in this run. Excerpts::

  SIGNOFF OPEN csa_port (not signed off): 26 passed; open: gatesim
  SIGNOFF OPEN csa_top (not signed off): 26 passed; open: gatesim, size, levels
  OPEN  size         fail cells: 51137 cells (at most 48000), buffers and ties aside; 32000 planned
  PASS  slack        36 of 36 items passed
  PASS  clocks       19 of 19 items passed
  PASS  routing      5 of 5 items passed
  figures (csa_top): setup_slack_ns=0.23526 hold_slack_ns=0.006462 power_mw=106.17 synth_cells=51223

R8 clocks balanced in both modes, ECO stage
-------------------------------------------

Run R7 left shift-mode hold at -339 ps, test_mode's slew at 3.1 ns, a reset port skew of 78.9 ps and core_clk insertion at 636 ps. Each had one cause, and each fix is a commit of its own.

- test_mode and scan_en were unbuffered because nets held constant get no wire estimate, so placement's repair saw a 27 ps edge on a net that crosses the die (6c74537).
- In shift mode the bypass muxes pass the root clock without the divider, and reg_clk comes straight from its port, so the divided clocks reached the partitions about 110 ps ahead of core_clk, and the register port's reg_clk registers about 450 ps ahead of its quarter_clk ones. The bypass legs now take as many pads as the core_clk root, reg_clk's root is padded to the register port's quarter_clk registers, and both levels repair hold in shift mode at the end of the clock stage (96c5cc6, 90cd393).
- Insertion was long because the partition's trees were RVT (212 ps from its pins) and the clock generator's root mux, muxes and dividers were RVT, with the root mux edge at 85 ps. Both are now SLVT (b30d9c6, 90cd393). Two tree settings tried on the way, a buffer distance of 160 um and sink clusters of 40 within 80 um, changed insertion by under 15 ps and were not kept.
- The partitions' clock pins are padded again on the global routes, where the tree reaches them up to 30 ps apart from the placement estimate (90cd393).
- A partial sign-off of the routed top then found 8 load pins up to 34 ps over the slew limit and shift hold at FF 0.2 ps short on three CHI inputs. A new ECO stage between detailed routing and fill reads the extracted wires, sizes up 18 slow drivers and repairs shift-mode hold with 2 ps in hand (1,036 buffers), then legalizes and reroutes only what changed (11db8b2, 950218c).

The partition's whole sign-off (from a clean checkout of 90cd393) is SIGNOFF OPEN with 26 checks passed and gate-level simulation open on read_starve (design review row W1). The top was signed off in part from a clean checkout of 11db8b2, before the ECO stage repaired shift hold. ``make timing-top`` on the layout of 950218c gives:

.. list-table::
   :header-rows: 1

   * - Figure, top flat, SS
     - R7
     - R8
   * - core_clk insertion (limit 595 ps)
     - 636.1 ps
     - 492.6 ps
   * - half_clk and quarter_clk insertion (limit 714 ps)
     - 655.2, 660.4 ps
     - 506.3, 494.1 ps
   * - core_clk skew within the domain
     - 529.8 ps (dividers counted)
     - 49.2 ps
   * - core_clk to half_clk crossing skew (30 ps target)
     - 64.8 ps
     - 37.5 ps (30.4 ps at FF)
   * - func setup, hold at SS; hold at FF
     - +93.8, +23.7; +3.4 ps
     - +96.0, +37.2; +11.8 ps
   * - shift hold at SS; at FF
     - -341.7; -215.0 ps
     - +5.9; -3.6 ps

The one flat miss is the forwarded clock eib_clk in shift mode at FF, whose output hold reads -3.6 ps. Flat timing counts the port budgets from the mean arrival over every register, the partitions' included, while sign-off counts them from the top's own registers and passes it. Half_clk's skew within the domain is 82.5 ps at SS, within its limit and over the 60 ps design target. Sign-off excerpts, partial run of 11db8b2::

  PASS  lvs / ir / drc (357 of 1,785 windows) / routing
  PASS  electrical   (13 items; only the stale pending row failed)
  OPEN  slack        35 of 36 items passed
        fail hold/shift/FF: -0.000206 ns, chi2_rxdatflit[359] to u_port2/chi_rxdatflit[359]
  OPEN  levels       csa_port: no run of its own has judged this GDS

R7 top with the wider corridor
------------------------------

The top was laid out again at commit 335fe20 with a corridor of 9.54 um. Detailed routing converged to no marker besides the 2,067 at the notch's pins, and the extracted top meets setup by 234 ps and hold by 4.2 ps in the flow. The project's flat timing (``make timing-top``) passes func mode at SS (setup +93.8 ps, hold +23.7 ps) and FF (hold +3.4 ps), the partitions' crossings included, and fails shift mode hold by 341.7 ps at SS on scan links between the register port's reg_clk and quarter_clk flops. Insertion delay at SS is 636 ps for core_clk (limit 595 ps) and 655 and 660 ps for the divided clocks (limit 714 ps), and core_clk to half_clk skew is 64.8 ps at SS and 24.8 ps at FF.

``signoff run signoff/csa_top.toml -j 8 --only`` every check but drc, bench, coverage and mutants, from a clean checkout of 33a9001, had not ended when the session stopped (routing and levels unjudged). Judged so far: equivalence, RTL, IR drop with the bump pads, grid, LVS, power, parasitics, corners, macros, placement, crossings, structure and the timing audit (exceptions, sdc, constrained) pass. Open: gate-level simulation (read_starve's read return bound), electrical (test_mode slew, 3.111 ns), slack (shift-mode hold, -339 ps), clocks (reset controller port skew, 78.9 ps against 62.5 ps) and size. DRC was not run on the new M8 and M9 mesh.
Excerpts::

  FAIL  equiv / rtl / ir / exceptions / constrained / sdc: only their pending rows, now removed
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 32 pins over; worst u_port4/test_mode 3.111 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed
        fail hold/shift/SS: -0.33931 ns, u_regport.host_wdata[3]$_DFFE_PP_/QN to u_regport.access_state[0]$_SDFFE_PP0P_/SI
  OPEN  clocks       18 of 19 items passed
        fail port_skew/func/SS/core_clk: 0.078929 ns (at most 0.0625), u_rstgen.rst_core_n$_SDFF_PP0_/CLK
  OPEN  gatesim      22 of 24 items passed
        fail synth/test=read_starve: fails from ones: read data reached the requester 59 cycles after the home sent it, the bound is 52

R6 second route of csa_top
--------------------------

The top was laid out again from a new synthesis (commit 10c1db0) with the routed partition of run R5 and the layout changes of commits 4067656 to b6a3376: ``core_rst_n`` reaches the dividers through a register, the dividers are on no chain, each top chain starts at its partition's last chain, test_mode is buffered, the trees use SLVT buffers with each partition's earlier clock pins padded to its latest, and the grid has an M8 and M9 mesh fed at the bump pads. The floorplan check passes on the placed top, with the new chain ends and the supply straps up to M9.

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - R4
     - R6
   * - setup WNS after the tree
     - -239 ps (dividers)
     - +229 ps
   * - hold WNS after the tree and its repair
     - -750 ps (divider scan path)
     - +8.3 ps
   * - hold buffers after the tree
     - 15,032
     - 7,674
   * - mean arrival at the partitions' pins, core_clk, half_clk, quarter_clk
     - about 620 ps each
     - 410, 397, 417 ps
   * - spread of the three clocks at one partition's pins
     - up to 56 ps (flat, at the registers)
     - 0.1 to 24 ps
   * - static drop, router's estimate on the placed top, calibrated against sign-off's R4 figure
     - 2.27% VDD, 3.82% VSS (sign-off 1.98%, 3.56%)
     - 0.70% VDD, 1.07% VSS

The route failed. Detailed routing ended with 199 markers besides the 2,072 between the notch's pins and the notch, 84 of them at one pair's corners and 115 at the short arm's outer edge, and the extractor refused the layout for 61 shorts between nets, so the final stage, GDS, the project's timing scripts and sign-off were not run on it. The violations are shorts on M4 to M6 at the corners of ``u_pair2``'s and ``u_pair7``'s inner macro (x = 260 to 280 um, y = 120 to 230 um), where the global router reported horizontal demand of 35 tracks against a capacity of 25. Every wire between the gap of that pair, the pair next to the notch, and the shared logic under the notch passes those corners.

.. list-table::
   :header-rows: 1

   * - Trial, from the same tree unless named
     - Markers at the pair's corners
     - Markers at the short arm's outer edge
   * - first route, with the short arm shifted 0.012 um down (cae6a0d)
     - 123, 93 extraction faults
     - about 100
   * - detailed route run again on that result
     - 25
     - 128
   * - the wires of every net in a marker taken off and routed again
     - 21
     - 143
   * - global-route adjustment 0.35 on every layer
     - 433
     - 163
   * - adjustment 0.5 on M4 to M6 over the pair's column
     - 408
     - 163
   * - soft blockages over the three mouths at the macro's corners, from placement
     - 72
     - 122
   * - the same, with the short arm back on its row grid (b6a3376)
     - 84, 61 extraction faults
     - 115
   * - b6a3376 with the wires of every net near a marker taken off and routed again
     - 212
     - 115
   * - b6a3376 with the grid's M7 to M9 vias and the M8 and M9 straps taken off before routing
     - 84, the same markers
     - 115
   * - the flow of run R4 (commit afc1d46) on this netlist and partition
     - 101
     - 115

The flow of run R4 fails in the same place on the current inputs, so the corners were already at their capacity and the clean route of R4 did not hold for a slightly different netlist. The next step is a floorplan with more horizontal room at those mouths, a taller corridor or access rows at the pair next to the notch, and a trial with a corridor of 9.54 um instead of 7.38 um has been started. The 0.012 um shift of the short arm did not clear the markers at its outer edge and added shorts between nets there, so it was taken back.

R5 partition with crossing margin
---------------------------------

Flat timing of run R4 read -53 to -75 ps of hold on the core_clk to half_clk crossings inside the partitions, where the partition alone had +38 ps at SS. Two causes add up there. The top's three trees share only their root, so the 5% early and late derates act on about 400 to 600 ps of separate tree at SS, and the three clocks reached one partition's pins up to 56 ps apart. The top's tree now pads each partition's pins (run R6), and the partition's functional constraints give every crossing between its three clocks 48 ps of hold uncertainty instead of 8 ps. The divider reset register and the partition's assertions changed the RTL (commit 10c1db0), and the partition's netlist came out identical.

The partition was laid out again with ``make layout-port`` and signed off in full from a clean checkout of cae6a0d (``signoff run signoff/csa_port.toml -j 4 --record``, about 62 minutes). The bench is that of the commit, without the work on the mutants' survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5
   * - hold buffers after the tree
     - 1,607
     - 5,076
   * - final utilization
     - 65.0%
     - 68.5%
   * - setup slack, sign-off
     - +158.5 ps
     - +179.0 ps
   * - hold slack, sign-off
     - +1.6 ps
     - +4.6 ps
   * - crossing hold at SS, own script (48 ps uncertainty in)
     - +38.2 ps (8 ps in)
     - +76.8 ps
   * - power (workload)
     - 10.39 mW
     - 10.43 mW

The verdict is SIGNOFF OPEN, with 25 checks passed::

  OPEN  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from ones: BENCH FAIL replay link: response credit
        while the inbound replay link is down, after: 11250 ns cycle 10
  OPEN  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught

Both misses are the testbench's, as in run R3. The routing, DRC, LVS, equivalence, RTL, slack, clocks, electrical and timing-audit checks all pass on the new layout.

R4 first route of csa_top
-------------------------

The top was taken from the placement of run P3 through clock tree, routing, fill and GDS (``make gds-top``). The first clock tree, built from the core_clk port, went through the clock generator's muxes and put the dividers at its leaves: core_clk reached the partitions at about 550 ps and half_clk at over 1,200 ps. The trees are now built on the three mux outputs, and the two earlier ones are padded at their roots to the latest arrival at the partitions' clock pins (core_clk by 7 buffers, half_clk by 3, all within 7 ps of quarter_clk's 623.5 ps). The divider sequencer moved onto the core_clk tree (commit deaa7c7), since at the root it pulled the core_clk mean arrival, and with it every CHI budget, 800 ps ahead of the partitions.

Post-route repair_design inserted 38,295 buffers on long global-route wires and overflowed the routing, so the route stage repairs timing only. Detailed routing completed with 2,190 markers: 2,067 lie between the replay link and register pins on the notch's edge and the notch, which the router counts as an obstruction, and 123 are spacing markers.

.. list-table::
   :header-rows: 1

   * - Figure, at SS unless named
     - After the tree
     - Routed and extracted
   * - setup WNS
     - -239 ps
     - -228 ps
   * - hold WNS
     - -750 ps
     - -719 ps
   * - cells
     - 92,915
     - 94,921

The setup miss is ``core_rst_n`` into the divider registers, which sit at the root while the port's budget counts from the tree. The hold miss is a scan path from ``u_clkgen.quarter_div`` into a drain register at the tree's leaves. Both need the dividers out of the scan chains and ``core_rst_n`` through a register first. After the tree, hold repair put about 15,000 buffers on the CHI inputs, because the tree gives the partitions' pins less insertion credit than their views state. ``signoff run signoff/csa_top.toml -j 4 --record`` on this layout ended in SIGNOFF FAIL: 15 checks passed (among them lock, design, structure, crossings, bench, coverage, grid, LVS, placement, power at 106.3 mW, parasitics, corners, macros, DRC and goals), size is open, and 13 failed. Each miss is in ``signoff/pending``. Excerpts::

  FAIL  slack        26 of 36 items passed
        fail setup/func/SS: -0.23494 ns, core_rst_n to u_clkgen.quarter_div$_DFF_P_/D
        fail hold/func/SS: -0.7348 ns, u_clkgen.quarter_div$_DFF_P_/QN to u_drain.rdy_early_entry[26]$_DFF_P_/SI
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.9783 % (at most 1.7), 13.8 mV at u_pair3.u_sram1.u_macro
        fail drop/VSS: 3.563 % (at most 1.7), 24.9 mV at u_pair0.u_sram0.u_macro
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 63 pins over; worst u_port4/test_mode 3.254 ns (at most 0.32)
  FAIL  routing      4 of 10 items passed
        124 markers on M3 to M6 at y = 337.5 um, the short arm's outer edge
  ERROR clocks, sdc, constrained, exceptions: the timing audit at func SS did not finish in 60 minutes
  FAIL  equiv, rtl: each partition's scan_in[0] is driven by the top's stitched chain
  FAIL  gatesim: an assertion of the partition's RTL (csa_port_header) stops every run
  FAIL  levels: no run of the partition has judged its current GDS
  FAIL  mutants: nothing fails under the pending row csa_top:mutants

The top's mutants now pass their bar, so that pending row is gone. Sign-off's router check does not count the 2,067 markers that the router left at the notch's pins, but it finds 124 others at the short arm's outer edge. The figures are in ``runs/signoff.csv``.

The project's own clock, crossing and flat timing scripts ran on it (``make timing-top``, with the routed partition's netlist and parasitics in all eight copies, each corner in a session of its own, about a minute a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion delay core_clk, half_clk, quarter_clk
     - 861, 917, 892 ps
     - 468, 491, 476 ps
     - 595, 714, 714 ps at SS
   * - skew within core_clk (the dividers at the root included)
     - 750 ps
     - 410 ps
     - 100 ps
   * - skew within half_clk, quarter_clk
     - 46, 22 ps
     - 41, 23 ps
     - 100 ps
   * - core_clk to half_clk skew inside the partitions
     - 34 to 56 ps
     - 6 to 19 ps
     - 100 ps (30 ps target)
   * - flat setup, func (worst path at the dividers)
     - -207.6 ps, partitions +57.6 to +79.8 ps
     -
     - 0
   * - flat hold, func
     - -719.4 ps at the top, -53 to -75 ps inside the partitions
     -
     - 0

Flat hold inside the partitions is far worse than the partition's own +1.6 ps, so the partitions' views and the top's tree disagree by tens of picoseconds at the partitions' pins. That and the dividers are the first work of the next pass.

R3 partition sign-off with records
----------------------------------

The partition's layout was unchanged since run R2. The top's RTL, which the partition's bench also reads, now waits for the first reset before its assertions check, and clocks the divider sequencer from the core_clk tree. ``signoff run signoff/csa_port.toml -j 6 --record`` ended in SIGNOFF OPEN: 26 checks passed, and the two that failed are on the pending list::

  OPEN  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from ones: BENCH FAIL replay link: response credit
        while the inbound replay link is down, after: 11250 ns cycle 10
  OPEN  mutants      1 of 2 items passed

Gate-level simulation now passes from the three random start states in every run, and fails only from the all-ones start state, at cycle 10, on the bench's replay link check. The interface lets the replay outputs settle until cycle 16 of a reset, so the check starts too early. Sign-off wrote its 16 figures to ``runs/signoff.csv``, among them setup slack +158.5 ps, hold slack +1.6 ps, 10.39 mW and 29,107 synthesized cells.

P3 top floorplan for routing
----------------------------

The placed database of run P2 was found to hold no register of the chained spine buses (no ``drain_hop`` or ``hdr_hop`` instance in its DEF): the top had not been synthesized again after the buses were chained. With the current netlist, the trial route still failed, and a count of the nets that cross the spine showed why: the partitions' spine pins lie under the SRAM rows, which stood 2.16 um above the partitions, so the pins could leave only sideways in that strip. Four floorplans were placed from the same netlist, each judged by the trial route of the placement stage.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Trial route
     - Tightest spot
     - Die over 100%
   * - P2's, with the current netlist
     - will not route, 114.6 violations a net
     - 370% at (263, 104) um
     - 20%
   * - access rows of 15.12 um between partitions and pairs
     - may not route, 4.0 a net
     - 152% at (363, 104) um
     - 10%
   * - the same, with soft blockages over both access rows
     - will not route, 5.9 a net
     - 149% at (424, 195) um
     - 11%
   * - access rows, pair gaps of 29.4 um, notch 59.4 um deep
     - will route but crowded, 2.9 a net
     - 142% at (371, 104) um
     - 7%
   * - the same, with a soft blockage over the access row under the notch
     - will route, 1.3 a net
     - 127% at (368, 180) um
     - 5%

The access rows give the pins about 600 tracks on each side of the pair's gap. Blocking both access rows pushed the shared logic into the pair gaps and made things worse. Widening the gap by standing each SRAM 3.024 um out over the channel, and keeping the notch at its planned 59.4 um, gave the shared logic under the notch 27 um more height. The last step keeps that logic out of the access row of ``u_port3`` and ``u_port4``, which it had crowded. The die grew from 501.12 x 316.98 um to 501.12 x 342.9 um (0.160 mm2 without the notch), and the top's starting utilization fell to 41.9% against a target of at most 52%.

The top's synthesis of this run has 52,103 cells, 52,044 without buffers and ties, against sign-off's bar of 48,000, so the size check fails (signoff/pending).

S1 first synthesis
------------------

The partition was synthesized at 800 MHz with TXN_DEPTH 16 from the first complete RTL. It gave 29,778 cells, of which 22,432 are neither buffers, inverters nor ties, with 8,078 flip-flops and 4,418 um2 of cell area, and met 1250 ps by synthesis's estimate. The specification plans about 22,000 cells. The logic without buffers and inverters matches that at TXN_DEPTH 16, while the whole count is about 7,000 higher, because ASAP7's flops here have only an inverted output and each needs an inverter to keep its polarity. TXN_DEPTH 12 would save only about a quarter of the table's 6,000 cells, so TXN_DEPTH stays at 16 and the documents give the count with and without those inverters. ASAP7 has no flip-flop with an enable, and each register that holds its value costs a mux, which is about 5,000 of the cells.

The top's own logic gave 45,871 cells (35,269 without buffers, inverters and ties) and 10,089 flip-flops, against an estimate of 16,000 cells. The spine registers at both ends and the drain arbiter's per-entry tables make up most of it. The size check allows 48,000, so the estimate in the documents was corrected. The behavioural clock mux let synthesis merge the root mux into the bypass muxes, which left 10,001 flip-flops untimed (SDC-003). The clock mux and clock buffer wrappers now instantiate kit cells (commit 6b7f884).

P1 first placement
------------------

Both levels were floorplanned and placed from the first netlists. The partition placed at 58.2% starting utilization and met timing (+88 ps). The top placed at 50.3% as the specification defines it, with 10,478 port buffers and 13,796 repair buffers, and missed by 107 ps on CHI outputs (``chi1_txdatflit``), ``scan_out[6]`` and the header SRAM address.

The top's trial route found 44% of the die over capacity, with the worst spot at (293, 242) um, at the notch corner where the spine meets the shared logic. The global router reported 777,508 tracks of demand above 115% and 360,358 gcell edges without enough tracks.

About 4,240 nets cross the spine at x = 298 um against about 1,500 horizontal tracks. The drain arbiter built its data bus as one OR of the eight pairs' 256-bit outputs, so 2,048 wires converged on it, and the header bus added about 610. The fix is a chained bus along the spine through the pair controllers, which the design review's R12 already asked for.

C1 integration run
------------------

The CI target was run once on the integrated design to time it. The partition went from RTL to placement with scan in 34 s (29,067 cells after synthesis, 31,557 placed, +18 ps). The placed netlist was proved equal to the RTL, the placed-design check and the floorplan check passed, and each refused its bad case. Early sign-off passed every judged check at both levels (SIGNOFF PARTIAL). The top's early run takes about 8.5 minutes with the partition's timing views. The bench did not build under sign-off, because the bench's top module had been renamed while design.json still named the old one.

P2 chained spine buses
----------------------

The top was placed again after the drain and header buses were rebuilt as one chained bus along the spine (commit 1b982ec) and the scan pins were moved beside their partitions (commit 6c3f674). The top's own logic grew to 52,103 cells with 11,740 flip-flops, since each column of pairs registers the bus. The first placement of this RTL, with the scan pins still at the notch, missed by 205 ps only on ``scan_out[0]`` and ``scan_out[5]`` in functional mode, because chain k ends in ``u_portk`` and u_port0 lies at the far end of the long arm. With each chain's pins on the outer edge beside its partition, the top placed with 155 ps of setup slack at SS and no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - setup WNS at SS
     - -107 ps
     - +155 ps
   * - die over 100% at the trial route
     - 44%
     - 21%
   * - tracks over 115%
     - 777,508
     - 177,671
   * - worst spot
     - 1131% at (293, 242) um
     - 383% at (263, 104) um

The top still does not route. The worst spot has moved from the notch corner to the bottom SRAM row, between the pairs of u_port2 and u_port3. Each partition's spine pins (about 1,300 wires) lie on its inner edge and must reach the pair controller in the gap of about 20 um between the two SRAMs of its pair, over macros that block the lower layers. The next floorplan puts the pair controllers in a logic row between each partition and its SRAMs, and widens that gap.

B2 bench on the fixed RTL
-------------------------

Sign-off's design and bench checks passed at the top (design 14 of 14, bench 17 of 17 items), and all twelve runs passed under ``make bench``, in 12.3 s of simulation. The figures that the locked limits hold came out as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Worst over the runs
   * - credit_return_cycles
     - 4
     - 4 (reset_core), 3 in every other run
   * - pcrdgrant_cycles
     - 6
     - 6 (retry_storm)
   * - drain_cycles_per_line
     - 4.0
     - 4.00 (workload)

Before this run, the bench had found three design faults, each fixed at its cause: a spine capture register taken twice while the divided clocks stop at the start of a reset (commit 1b982ec), a REQ credit returned with 17 records waiting (commit 4a0ce2d), and, earlier, entries held back for ordering tags, which delayed PCrdGrant by up to 41 cycles (undone in commit 099a9a4).

Mutants could not be drawn at either level. With no mutant on, the workload and reset runs fail on the RTL as sign-off reads it, where the bench's simulator passes: the byte enables 63:32 of a partial write's second header word read 0, and the first register read after a reset returns 0. The first is addressed by commit 1f31cf3. The second is open.

R2 whole sign-off of csa_port
-----------------------------

The partition was rebuilt from commit a4096c3 with ``make layout-port`` and signed off with ``signoff run signoff/csa_port.toml -j 8``. Against run R1, the partition's bench now also reads the top's RTL, the structure check lists the 170 inputs that nothing reads with their reasons, and the three clocks are related. Sign-off's verdict was SIGNOFF FAIL, with 25 checks passing and three failing::

  FAIL  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2, seed3, ones:
        %Error: csa_top_pair.sv:195: Assertion failed in tb.dut.u_pair2.read_overflow
  ERROR record       runs/signoff.csv has no row for csa_port

Every layout, timing and deck check passed, as did coverage (90% bar), bench, equivalence, the RTL comparison, structure and crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +158.5 / +354.1 / +427.2 ps
   * - hold slack, func, SS / TT / FF
     - +32.5 / +17.9 / +9.2 ps
   * - hold slack, shift, FF
     - +1.6 ps
   * - clock latency, skew, slew
     - 228.5 ps, 31.0 ps, 25.6 ps
   * - power on the workload run
     - 10.39 mW
   * - static IR drop
     - 0.217% (1.52 mV), limit 0.8%
   * - DRC, router violations
     - 0, 0
   * - placed cells, utilization
     - 35,932, 65.0%

The mutants that survive need better tests. The gate-level runs stop on an assertion of the top's RTL that fires from a random start state before reset has acted. The shift-mode hold slack of 1.6 ps at FF is the thinnest margin, because the flow repairs hold in the functional mode only. All three misses stand in the pending list.
