signoff-16: make signoff on eco-16
==================================

``make signoff`` in the project's own checkout at commit ``e0359b6``, on the build folder of eco-16 (runs/eco-16.rst) after the mend step with its setup session and the views, from 13:52 to 15:04 on the 15-core machine, at ``-j 12``, with the own checks beside it. The views of ``views/`` are the ones that this build's ``make views`` wrote. This is not a clean checkout: the stages ran in this checkout across two sessions. rebuild-6 built the same databases through the tree stage in a second checkout; its later stages were not run.

::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record
   own checks: 1 failed (clock_trees_slow, the listed miss of the core tree's skew over every sink)

The result lines are in ``signoff-16/signoff.txt``. ``runs/signoff.csv`` was written again with ``--record``.

.. list-table:: Figures of signoff-16 (eco-16)
   :header-rows: 1

   * - Item
     - Figure
   * - setup in ``func`` at slow, typical, fast
     - +0.235, +2.051, +2.835 ns
   * - setup in ``shift`` at slow
     - +16.992 ns
   * - hold in ``func`` at fast, slow, typical; in ``shift`` at fast
     - +0.052, +0.114, +0.095 ns; +0.052 ns
   * - worst clock pin slew, the sign-off's ``clock_slew_ps``
     - 140.7 ps (limit 150 at typical)
   * - core tree at slow and fast, over every sink (own check, extracted)
     - 1.390 to 2.639 ns, skew 1.249 ns (misses 0.6 ns); 0.593 to 1.087 ns, skew 0.494 ns
   * - core tree registers alone, slow and fast
     - 2.186 to 2.639 ns, skew 0.453 ns; 0.910 to 1.087 ns, skew 0.177 ns
   * - power on the workload, typical; clock network
     - 54.12 mW; 16.62 mW (goal at most 19.0 mW)
   * - IR drop
     - 0.051% (0.615 mV)
   * - routing
     - 759,881 vias, 5,420,151 um of wire, 0 router violations, 0 DRC markers
   * - utilization of the core
     - 59.0%
   * - ``logic_cells``, registers
     - 86,351, 12,375
   * - coverage, mutants
     - 98.2% of lines, 97.2% of branches; 90.0% over all modules and in control logic
   * - bench
     - 20 of 20 items; its runs took 83 s in all, against the 40 s aim

The worst path of each mode and corner is in ``eco-16/paths/`` (``scripts/worst_paths.py``), and the own checks' clock tree reports in ``eco-16/clock_trees_slow.txt`` and ``_fast.txt``.

Not run: ``--release``, and routing and later stages in a second checkout.
