signoff-5: whole sign-off run of eco-4
======================================

``signoff run signoff/brx.toml --record -j 9`` on the layout of eco-4, at commit ``0c15609``, in a new checkout whose build folder began empty (route-6). The run is the sign-off part of ``make signoff``, started by hand as soon as the ECO round had ended, beside ``make views`` (6 threads for its extraction), to fit the session; the own checks (``scripts/own_checks.sh``) ran once the views were built. The pending list was that of signoff-4, and the rebuilt check found no built views at the start. The sign-off log is ``signoff-5/signoff.txt``, the own checks' output ``signoff-5/own_checks.txt`` and the worst paths ``eco-4/paths/``. The run took 60 minutes.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, bench, antenna, placement, crossings, grid, coverage, corners, frozen, exceptions, clocks, constrained, sdc, power, macros, equiv, gatesim, drc, ir, rtl, mutants, goals
   * - fail, only on stale pending rows
     - routing (opens, two minimum-area rows), lvs (opens), parasitics (three corners), electrical (slew and capacitance rows)
   * - fail
     - slack: setup in ``func`` at slow, and the stale hold rows
   * - error
     - rebuilt (no built views at the start); not run again, since this layout is not the one that HEAD rebuilds
   * - not applicable
     - levels, faults, record (written to ``runs/signoff.csv``, not compared)

Against signoff-4, every item that failed there passes except setup: no open net, no minimum-area marker, whole parasitics at every corner, no slew or capacitance violation, hold met in both modes at every corner (worst +0.036 ns at fast), and the pending rows for them are stale.

Setup in ``func`` at slow misses by 0.055 ns on 2 of 25,365 endpoints, both in the deskew queues (``u_deskew/g_queue[0].count[0]`` to ``g_queue[2].first[1]``, 7.62 ns of logic in 25 levels). The ECO round read this path at +0.050 ns after repair. Its launch clock passes ``core_trunk_1_0`` and its capture clock ``core_trunk_1_1``, two of the trunk nets that the round routed again after its repair, and the capture register sits 0.232 ns earlier than the launch register. The second ECO round (eco-5) starts from the extraction of this layout.

Figures: coverage 98.1% of lines and 97.0% of branches; mutants 26 of 30 over all modules and 18 of 20 in control logic, the same six survivors as in signoff-4; gate simulation of the final netlist passes all 24 runs; 75.8 mW on the bench's workload; IR drop 0.081% on VDD and 0.066% on VSS at the 300 and 297 assumed TopMetal2 crossings; 0 DRC markers; LVS clean apart from the stale row; 93,069 cells after synthesis; bench 124 s.

Own checks of the same layout (``signoff-5/own_checks.txt``): Gray buses pass at both corners (spread at most 0.576 ns slow, slowest bit 1.747 ns); clock trees fail at slow on the core tree, 2.762 ns and 0.472 ns, now on whole parasitics, and pass at fast (1.228 ns and 0.218 ns); lane trees at most 1.689 ns and 0.345 ns at slow; utilization and outline, the floorplan check, the scan shift run, the four-state run and the deskew latency run pass.
