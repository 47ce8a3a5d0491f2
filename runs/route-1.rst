route-1: global and detailed routing of cts-2
=============================================

Global routing of cts-2 took three attempts. In the first, the router took the tree builder's non-default rule off lane 2's clock nets one at a time to clear overflow, with ten iterations for each net, and had removed four after 20 minutes, so it was stopped. In the second, the lane clock nets lost the rule before routing (``flow/route_global.tcl``), and ten iterations left 18 gcells in overflow at the edges of the gap between the delay line and the FFT buffer. Repair at global routing then took setup from -0.49 ns to +0.001 ns and started on 300 hold endpoints, but the incremental routing after it searched the overflowing gcells for 46 minutes and stopped with GRT-0232, because every later call of the router drops ``-allow_congestion``. In the third, thirty iterations cleared the overflow in 2.6 minutes, and repair at global routing was left out (``SKIP_INCREMENTAL_REPAIR``), so the routed database carries the timing of the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow
     - Result
   * - 1
     - as cts-2
     - not converged
     - stopped after 20 minutes
   * - 2
     - lane clock nets without the non-default rule, ten iterations
     - 18 gcells
     - GRT-0232 after repair, 46 minutes
   * - 3
     - thirty iterations, no repair at global routing
     - none
     - 10.4 minutes with pin access on twelve threads

Global routing used 28.7% of the derated capacity. Antenna repair at global routing inserted 125 diodes, beside the 2,302 put at the SRAM pins before it.

Detailed routing on twelve threads converged in five iterations and 44 minutes, after 11 minutes of pin access (``route-1/detailed_route.txt``). The first iteration left 25,354 violations, mostly Metal2 spacing and shorts, and the fifth none.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 25,354
     - 14.4
   * - 1
     - 5,864
     - 13.4
   * - 2
     - 5,229
     - 9.5
   * - 3
     - 144
     - 6.0
   * - 4
     - 3
     - 0.5
   * - 5
     - 0
     - 0.0

The run then stopped. Antenna repair after routing found 10 violations and inserted 14 diodes, but the fill cells had been placed ahead of detailed routing, so the detailed placer found no room for the diodes (DPL-0036), and the routed database was not written. The fill cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decap) now go in after routing, as in the stock flow, and detailed routing was run again from the same global routing at commit ``317f61c``. It converged to no violations in the same five iterations, and two rounds of antenna repair left no antenna violation. Routing took 58 minutes in all. The final database holds 545,352 instances, 439,924 of them fill, and the cells take 59.7% of the core (``route-1/utilization.txt``).

.. image:: route-1/layout.jpg

Parts of sign-off ran on the routed database before this record was written (``route-1/signoff_excerpt.txt``). Placement, grid, antenna, structure, parasitics and corners pass. Slack, electrical and crossings fail, and the remaining checks had not ended or had not been started.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``func``, slow
     - -2.81 (236 endpoints)
     - -0.49 (47 endpoints)
   * - ``func``, fast
     - +2.82
     - -0.32 (238 endpoints)
   * - ``shift``, slow
     - +16.76
     - -0.50 (70 endpoints)
   * - ``shift``, fast
     - +18.01
     - -0.39 (309 endpoints)

The worst path of each is in ``route-1/paths``. Setup fails on the channelizer's accumulators, whose long nets keep slews of up to 4.3 ns because global routing went without ``repair_design`` and timing repair. Hold fails on scan hops inside lane 2 and, in ``shift``, on the lanes' Gray pointers into their first synchronizer stages, which are same-clock paths when ``scan_clk`` drives both trees. Crossings finds that bit 4 of each write pointer is launched by ``write_binary[4]``, which the crossing entry does not name, and that two chains pass from a synchronizer's first stage into a lockup latch. All of these are for an ECO round and a change to the stitching, and none was made.

The scan shift run on the final netlist passes through all eight chains (``route-1/scan_run.txt``), and so does the four-state reset run (``route-1/xprop_run.txt``).

Not run on this database: gate simulation, equivalence, the RTL comparison, power, IR drop, DRC and LVS, the Gray bus and tree reports with extracted parasitics. The macros, routing, clocks, sdc, constrained and exceptions checks had not ended.
