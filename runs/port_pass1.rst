R1 first route of csa_port
==========================

The partition was taken from its netlist to GDS with ``make layout-port`` and then signed off as a whole with ``signoff run signoff/csa_port.toml -j 8``. The layout takes under two minutes on 8 threads, and a second run from the same netlist gave the same DEF at every stage. It was made twice. The first layout came from the RTL as it stood before commit 4a0ce2d. The port's RTL then changed, so the layout was made again from the RTL of commit a333d4f (29,107 cells, 8,092 registers), and the whole sign-off was run again on it. Both sign-off runs gave the same verdict with the same failing checks. The figures below are those of the second layout. Placement met the slow corner by 83 ps with ideal clocks.

Clock tree
----------

The three trees were built from BUFx4 to BUFx12f buffers with clock wires estimated on M5. The builder held each tree to under 5 ps of nominal skew. The ``half_clk`` tree came out about 58 ps shorter than the ``core_clk`` tree and the ``quarter_clk`` tree about 16 ps shorter, so two BUFx4 buffers pad the root of ``half_clk`` and one pads the root of ``quarter_clk``. After extraction the mean insertion delays are these:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean insertion at SS (ps)
     - Mean insertion at FF (ps)
     - Spread at SS with derates (ps)
   * - ``core_clk``
     - 6,767
     - 202.9
     - 108.0
     - 41
   * - ``half_clk``
     - 1,281
     - 217.5
     - 113.0
     - 41
   * - ``quarter_clk``
     - 44
     - 230.4
     - 121.1
     - 35

The spread counts the 5% early and late derates on each side, so most of it is derate and not skew. ``half_clk`` arrives 14.6 ps after ``core_clk`` at SS and 5.0 ps after it at FF, inside the 30 ps target for crossings. A single pad overshoots ``quarter_clk`` by 27.5 ps at SS, because one BUFx4 stage in front of the root buffer takes about 27 ps there. On the worst crossing paths the hold slack at FF is 14.1 ps from ``core_clk`` to ``half_clk`` and 16.7 ps from ``core_clk`` to ``quarter_clk``.

Port buffers
------------

Sign-off's electrical check asks for a buffer at every digital port. Synthesis left the inputs on flip-flops and gates and the outputs on inverters, so the clock stage puts a BUFx2 on each of the 2,291 signal ports that lacked one before the tree is built. A first version of that loop also walked the supply pins and cut VDD and VSS over to a buffer output. The router stopped on it, naming net5394 as a signal net that reached the supply pin _27967_/VDD. The loop now takes signal nets alone.

Repair
------

Hold repair ran with a margin of 8 ps after the tree and 10 ps at global route. It added 2,139 hold buffers. Of the cells they drive, 1,172 are flip-flop D pins, mostly behind the input ports, whose minimum input delay is 0, 522 are further hold buffers in the same chains, and 435 are scan inputs, where each chain link runs from one register's QN straight into the next register's SI. The design review counted only the crossings, so its estimate of a few hundred hold buffers per partition is low by this much.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - Cells
     - Cell area (um2)
     - Utilization
   * - placement, ideal clocks
     - +83
     - -
     - -
     - -
     - 31,641
     - 5,158
     - 60.3%
   * - clock tree and repair
     - +122
     - +422
     - +24.3
     - +8.1
     - 35,491
     - 5,526
     - 64.5%
   * - global route and repair
     - +126
     - +414
     - +36.5
     - +10.9
     - 35,932
     - 5,561
     - 65.0%
   * - final, extracted
     - +148
     - +413
     - +31.1
     - +7.4
     - 35,932
     - 5,561
     - 65.0%

TNS is 0 for setup and hold at both corners from the clock tree on. Global routing left no overflow (56 gcell edges over the adjusted capacity, all with free tracks), and detailed routing ended with 0 violations on M2 to M6.

Sign-off
--------

The whole sign-off ended in ``SIGNOFF FAIL`` after 23 minutes, with 18 checks passed. Every check of the layout passed: placement, grid, routing, DRC, LVS, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions. It gave these figures::

  figures: synth_cells=29107 die_area_um2=9025.1 core_area_um2=8618.8 cell_area_um2=5560.9
  wire_length_um=2.5654e+05 period_ns=1.25 setup_slack_ns=0.15851 hold_slack_ns=0.001616

Setup slack is 159 ps at SS. Hold slack at FF is 9.2 ps in the functional mode and 1.6 ps in the shift mode. The clock tree reads 229 ps of latency, 31 ps of skew and 26 ps of slew at the clock pins, and port registers lie within 26 ps of their mean arrival. The DRC deck found 18,856 markers, all in rules that stock blocks break too, on 36 of the 99 windows.

None of the failures lies in the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
   * - bench, coverage, mutants, gatesim, power, ir, goals
     - The bench of the partition's design description lists only the bench files. The partition is tested inside the top (``dut.u_port0``), so the top's RTL must come first in that list, and Verilator stops at ``Cannot find file containing module: 'csa_top'``.
   * - structure
     - 170 inputs are read by nothing: bits of ``chi_rxreqflit``, ``chi_rxrspflit`` and ``chi_rxdatflit`` (0 to 10 and some upper fields), 39 bits of ``spn_dn_ntf``, ``spn_dn_drn_entry[4]`` and ``test_mode``. The RTL ignores these fields, so they need an ``[[allow]]`` entry with the reason from the interface document, or the RTL must read them.
   * - crossings
     - 21,849 register pairs between ``core_clk`` and the divided clocks have no entry. The top divides both clocks from ``core_clk`` with aligned edges, which the configuration does not state.
   * - record
     - ``runs/signoff.csv`` has no row for the partition until a run is made with ``--record``.

To see what the layout gives where the configuration stops the checks, partial runs were made on the first layout from a scratch copy of the configuration under the build folder. In the copy, the bench list starts with the top's RTL, and ``related_clocks`` pairs ``core_clk`` with ``half_clk`` and with ``quarter_clk``:

.. list-table::
   :header-rows: 1

   * - Check
     - Committed configuration
     - Scratch copy
   * - power
     - bench does not build
     - pass, 10.4 mW (clock 3.2 mW)
   * - ir
     - bench does not build
     - pass, 0.28% (2.0 mV) against 0.8%
   * - crossings
     - 21,850 unlisted
     - pass, left to timing

The workload on the final netlist ran 13.9 us. The grid was fed over its 18 M6 pin shapes on each rail, so no ``[power]`` sources were needed.

Open and not checked
--------------------

The shift-mode hold of 1.6 ps at FF is the smallest margin. It lies on the spine inputs into ``half_clk`` registers: in shift mode these inputs are timed against the mean arrival of all scan registers, most of which are on the earlier ``core_clk`` tree, and the flow repairs hold in the functional mode alone. Flat timing at the top reads hold inside a block a few ps worse, so the next pass should repair hold in the shift mode too. The bench, gate simulation and mutants did not run on either layout, and power and IR drop were judged on the first layout only. The routed views were written but not yet read by the top. Scan chains were not flushed in simulation.
