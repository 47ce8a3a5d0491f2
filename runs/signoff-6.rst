signoff-6: whole sign-off run of eco-5
======================================

``signoff run signoff/brx.toml --record -j 9`` on the layout of eco-5, the sign-off part of ``make signoff``, at commit ``feffb14``, started as soon as the second ECO round had ended, beside ``make views`` (6 threads for its extraction). The own checks (``scripts/own_checks.sh``) ran once the views were built. The pending list was empty, since signoff-5 had shown every row but setup to be stale and the second round had repaired setup. The sign-off log is ``signoff-6/signoff.txt`` and the own checks' output ``signoff-6/own_checks.txt``, with each check's log under ``eco-5/``. The run took 46 minutes.

Result: ``SIGNOFF FAIL brx (not signed off): 30 passed; failed: rebuilt``. The rebuilt check found no built views at the start and stopped with an error::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.built: there is no file build/orfs/results/ihp-sg13g2/brx/eco/brx.lef

Every other check passed: lock, design, size, bench, structure, placement, crossings, antenna, coverage, grid, parasitics, electrical, slack, corners, frozen, exceptions, constrained, clocks, sdc, power, gatesim, lvs, routing, equiv, macros, drc, ir, rtl, mutants and goals. Once the views were built and the two Liberty files copied to ``views/`` (the LEF and pin order were unchanged), the rebuilt check alone passed (signoff-6a, ``signoff-6/signoff-6a.txt``), and the whole run was made again as signoff-7.

.. list-table:: Worst slack, ns (``eco-5/paths/``)
   :header-rows: 1

   * - Mode
     - Check
     - slow
     - typ
     - fast
   * - ``func``
     - setup
     - +0.020
     - +1.689
     - +2.506
   * - ``func``
     - hold
     - +0.128
     - +0.110
     - +0.051
   * - ``shift``
     - setup
     - +17.314
     - +17.930
     - +18.263
   * - ``shift``
     - hold
     - +0.085
     - +0.060
     - +0.051

The worst setup path is still the deskew queue path of signoff-5 (``g_queue[0].count[0]`` to ``g_queue[2].first[1]``), now at +0.020 ns, 0.007 ns under the second round's own figure. The worst hold path at fast runs from the demodulator's phase ring into the CORDIC (``phase_ring[477]`` to ``u_cordic.x[15]``).

Figures: coverage 98.1% of lines and 97.0% of branches; mutants 26 of 30 over all modules and 18 of 20 in control logic, the same six survivors; gate simulation passes all 24 runs; 75.84 mW on the bench's workload; IR drop 0.081% on ``VDD`` and 0.066% on ``VSS``; 0 DRC markers; 5.39 m of wire; bench 108 s.

Own checks: Gray buses pass at both corners (spread at most 0.576 ns slow and 0.237 ns fast, slowest bit 1.747 ns and 0.719 ns); clock trees fail at slow on the core tree (2.763 ns and 0.476 ns; lane trees at most 1.688 ns and 0.345 ns) and pass at fast (1.228 ns and 0.220 ns); utilization and outline pass (60.8%, 4,479.36 x 995.40 um); the floorplan check passes on the final database with every lane cell in its region; the scan shift run passes on all eight chains (12,376 flops, 40 lockup latches); the four-state run and the deskew latency run (9 cycles in the sweep runs, 10 in the long run at -100 ppm, limit 14) pass.
