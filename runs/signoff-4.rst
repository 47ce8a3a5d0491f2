signoff-4: whole sign-off run of eco-3
======================================

``signoff run signoff/brx.toml --record -j 11`` on the layout of eco-3, the sign-off part of ``make signoff``, at commit ``53bc1cc``. It was started as soon as the ECO round had ended, beside ``make views``, to fit the session; the own checks (``scripts/own_checks.sh``) ran after the views. The pending list was that of signoff-3, so rows for the port skews that now pass made the clocks check fail ("nothing fails under the pending row: remove the row"), and rows were rewritten after the run. The rebuilt check found no built views at the start and stopped with an error; once the views were built and copied to ``views/``, a run of that check alone passed (signoff-4a, ``signoff-4/signoff-4a.txt``). The sign-off log is ``signoff-4/signoff.txt``, the own checks' output ``signoff-4/own_checks.txt``, the worst paths ``eco-3/paths/``, and the figures are in ``runs/signoff.csv``. The run took 64 minutes.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench, structure, coverage, placement, crossings, grid, antenna, corners, frozen, exceptions, constrained, sdc, gatesim, macros, power, equiv, ir, mutants, drc, goals
   * - fail
     - routing, parasitics, lvs, slack, electrical, clocks (stale pending rows), rtl (stale pending row)
   * - error
     - rebuilt (no built views at the start; passes in signoff-4a)
   * - not applicable
     - levels (no hardened block), faults (none listed), record (written, not compared)

Failing items
-------------

- **routing and lvs: four open nets in the core trunk.** ``core_trunk_1_0_net``, ``core_trunk_1_1_net`` and ``delaynet_102_core_clk`` are each in two pieces and ``core_trunk_3_6_net`` in four; in each the input pin of the next trunk buffer or tap does not reach the driver. Routing also marks 7 minimum-area shapes on two of them (Metal3 and Metal4). These nets carry the trunk's non-default rule (twice the width and spacing on Metal3 to Metal5). The router reported 0 violations in route-5 and eco-3, and their wires exist in the database. The cause is not found. The parasitics check fails on the same four nets, whose extraction is partial, so the core clock arrivals of this run leave part of those nets' delay out; the trunk wire from the centre to the level-2 node at x = 3,919 um, for one, reads 39.9 fF, where 1,120 um of wire would be some hundreds.
- **setup, func, slow: -0.126 ns on 3 endpoints** in the deskew queues (``g_queue[1].count[0]`` to ``g_queue[2].first[1]``). The ECO round could not rebuffer these nets (``RSZ-0075``). The elastic buffer reads, which missed by 1.784 ns in signoff-3, meet their bound.
- **hold, both modes, every corner: one endpoint**, ``B_DIN[30]`` of pipe 0's work RAM, -0.091 ns at slow, -0.045 ns at typical, -0.025 ns at fast. The RAM's clock comes through a copy of the pipe's clock gate on the SRAM branch at 1.79 ns, the launching register's through the tap and its gated tree at 2.13 ns, and the RAM's hold time is 1.01 ns at slow. The ECO round's own timing read the path as met.
- **slew, slow, both modes: 24 pins.** 23 lie on the distribution nets of ``test_mode`` and ``scan_en`` (up to 2.81 ns against 2.51 ns): both ports are held constant in each mode, so repair skips the ``sg13g2_buf_1`` buffers that fanout repair gave them. The 24th is ``B_ADDR[2]`` of pipe 0's work RAM at 0.81 ns against 0.595 ns, whose driver the ECO round did not size up, since it read under 0.5 ns before rerouting.
- **capacitance, slow, both modes: one pin**, ``u_peak.magnitude[14]`` at 306.9 fF against 300 fF, which repair_design left.
- **clocks: two stale pending rows** for the port skews of ``core_clk`` and ``scan_clk``, which now pass.
- **rebuilt: error**, as described above; passes in signoff-4a.
- **rtl: a stale pending row.** Every register now matches: the rotators, kept as modules, keep the four registers that synthesis removed before (64 registers differed in signoff-3).

Figures: coverage 98.1% of lines and 97.0% of branches; mutants 26 of 30 over all modules and 18 of 20 in control logic, the same survivors as in signoff-3; gate simulation of the final netlist passes all 24 runs; 75.8 mW on the bench's workload (70.0 mW in signoff-3); IR drop 0.081% on VDD and 0.066% on VSS at the assumed TopMetal2 crossings; 0 DRC markers; 93,069 cells after synthesis and 86,022 logic cells; the ECO round added 208 cells, resized 26 and moved 18 (frozen passes); bench 186 s.

Own checks of the same layout (``signoff-4/own_checks.txt``): Gray buses pass at both corners (spread at most 0.633 ns slow and 0.267 ns fast, slowest bit 1.690 ns and 0.701 ns); clock trees fail at slow on the core tree (2.733 ns and 0.524 ns, on partial parasitics) and pass at fast (1.227 ns and 0.257 ns); utilization and outline pass (60.8%, 4,479.36 x 995.40 um); the floorplan check, the scan shift run, the four-state run and the deskew latency run (9 cycles) pass.

