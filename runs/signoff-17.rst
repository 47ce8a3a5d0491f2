signoff-17: make signoff from a clean checkout of eco-16's flow
===============================================================

``git clone`` of commit ``7ef3993`` into ``/work/r17``, with ``build`` a link to an empty folder of its own (``/var/cache/brx/r17-build``). ``make signoff`` then ran on the 15-core machine, at the flow's pinned thread counts (4, and 12 for routing and after). No stage input changed between ``e0359b6``, the commit of signoff-16, and ``7ef3993``.

The run took two sittings. The first ran from 16:14 to 21:17 and was stopped in the mend step's sign-off extraction, before any mend stamp was written. The second ran ``make signoff`` again from 21:59 in a fresh clone of ``7ef3993`` at the same path, with the same build folder. It kept every stage through the second ECO round by its key and ran the mend step, the views and the sign-off, until 00:50. In the first sitting, release-4 ran beside it at nice 10 until 18:37, and the ``rtl`` check alone from 18:38 to 18:51. Nothing else ran beside it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, floorplan, placement, tree
     - 16:38
     - 24 min
   * - global routing
     - 16:48
     - 10 min
   * - detailed routing
     - 18:23
     - 95 min
   * - final report and GDS
     - 18:32
     - 9 min
   * - first ECO round
     - 20:01
     - 89 min
   * - second ECO round
     - 21:16
     - 75 min
   * - mend step (second sitting, from 21:59)
     - 23:01
     - 62 min
   * - views
     - 23:28
     - 27 min
   * - sign-off, own checks beside it
     - 00:50
     - 82 min

So the whole ``make signoff`` takes about 7 h 50 min of flow time on this machine. That is more than one working session.

Result
------

::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record
   own checks: 1 failed (clock_trees_slow, the listed miss of the core tree's skew over every sink)

``make`` ends with status 2, since the Makefile's ``signoff`` target fails when an own check fails. The result lines are in ``signoff-17/signoff.txt``. They equal signoff-16's, apart from the check times and the log path of ``clock_trees_slow``.

The run wrote ``runs/signoff.csv`` with ``--record``, and the file came out byte for byte as signoff-16 wrote it. Of the 105 figures in ``report.json``, 104 equal signoff-16's. The one that differs is the simulation time of the bench's runs, ``rtl_simulation_s``: 190.6 s here, against 139.3 s in signoff-16.

.. list-table:: Figures of signoff-17 (eco-16)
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
   * - core tree, registers alone, skew at slow and fast
     - 0.453 ns; 0.177 ns
   * - lane trees, largest insertion and skew at slow; at fast
     - 1.428 and 0.285 ns; 0.570 and 0.101 ns
   * - Gray buses, largest spread and slowest bit at slow; at fast
     - 0.628 and 1.291 ns; 0.269 and 0.519 ns
   * - deskew latency, last marker to channelizer
     - at most 10 core cycles
   * - power on the workload, typical; clock network
     - 54.12 mW; 16.62 mW (goal at most 19.0 mW)
   * - clock network by tree (``scripts/clock_power.py``, ``signoff-17/clock_power.txt``)
     - 3,051 cells in 58,177 um2: core tree 2,569 cells, 15.95 mW; lane trees 0.15 to 0.21 mW each; scan feed 5 cells, 0 mW. The total, 16.6161 mW, equals the check's ``clock_power_mw``
   * - IR drop, VDD and VSS
     - 0.051%, 0.045%
   * - routing
     - 759,881 vias, 5,420,151 um of wire, 0 DRC markers, LVS clean
   * - utilization of the core
     - 59.0%
   * - ``logic_cells``, synthesized cells, registers
     - 86,351, 93,486, 12,375
   * - scan
     - 12,375 scan flops in eight chains, 34 lockup latches; the shift run passes on the final netlist
   * - acquisition grid
     - 58,792 cycles
   * - coverage, mutants
     - 98.2% of lines and 97.2% of branches, 98.1% and 97.0% by the design's own bench alone; mutants killed 90.0% over all modules and in control logic, 86.7% and 90.0% by the own bench alone
   * - bench
     - 20 of 20 items, all 18 points of the lane skew sweep bit-exact

The worst path of each mode and corner, from ``scripts/worst_paths.py`` on this run's timing reports, equals the one kept in ``eco-16/paths/`` in all 12 files, apart from the run name in the first line. The own checks' clock tree reports equal eco-16's in ``eco-16/clock_trees_slow.txt`` and ``_fast.txt``, apart from the SPEF's path in the first line.

Comparison with eco-16's build
------------------------------

``signoff-17/compare.txt`` holds ``scripts/compare_builds.sh`` on this build and the build that signoff-16 signed off, plus a ``cmp`` of each file in the two ``build/views/`` folders:

- Of 85 result files in the variants ``base``, ``eco_1``, ``eco`` and ``eco_mend``, 76 are byte for byte equal. These include every database, netlist, SDC, DEF, scan chain file and mend list, ``eco_mend/6_final.odb`` among them, and the Liberty, LEF and pin files that the views step writes.
- ``base/1_2_yosys.v`` differs only in the checkout path of its ``src`` attributes. With ``/work/r17/`` and ``/work/main/`` replaced by one string, the two files are equal.
- The eight GDS files differ in their header dates. ``scripts/gds_compare.py`` finds ``eco_mend/6_final.gds`` (14,656,805 records) and ``eco/6_final.gds`` (14,656,656) equal record for record, apart from 503 header dates each.
- In ``build/views/``, 9 of 12 files are equal, among them the netlist, both Liberty files, the LEF, the pin order and the four SDC files. The two SPEF files differ only in their ``*DATE`` line, and the GDS in its header dates.
- The committed ``views/brx.lef``, ``brx_slow.lib``, ``brx_fast.lib`` and ``brx_pins.csv`` equal this build's, and the sign-off's ``rebuilt`` check passes.

So a clean checkout of ``7ef3993`` rebuilds eco-16 from an empty folder. Its databases and views match those that signoff-16 signed off, apart from dates and the checkout path.

Not in this run: ``--release``, which ran on this build afterwards as release-5.
