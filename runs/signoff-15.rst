signoff-15: make signoff from a clean checkout of release 1.3's flow
======================================================================

``git clone`` at commit ``90b65b0`` in ``/work/r15``, beside the project's other checkouts, ``build`` a link to an empty folder of its own, then ``make signoff`` from 04:33 to 07:55 on the 15-core machine, at the flow's pinned thread counts (4, and 12 for routing and after). rebuild-4's mend step and views ran beside it until 05:17, rebuild-5 at nice 10 from 05:18 to 05:27, and a CI run at nice 19 from 05:28 to 05:46. Every stage ran from nothing: the views of ``views/`` are those of commit ``7c69d2d`` (eco-14, signoff-14).

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, floorplan, placement, tree
     - 04:44
     - 11 min
   * - global routing
     - 04:50
     - 6 min
   * - detailed routing
     - 05:25
     - 35 min
   * - final report and GDS
     - 05:30
     - 5 min
   * - first and second ECO round
     - 06:07, 06:39
     - 37 and 32 min
   * - mend step
     - 07:12
     - 33 min
   * - views
     - 07:25
     - 13 min
   * - sign-off with ``--record``, own checks beside it
     - 07:55
     - 30 min

The mend step read the list of signoff-14 (``signoff-15/mend_list.txt``): four leaf buffers of ``core_tap_9`` and ``core_tap_10`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8``, and a delay cell in front of the path memory's ``A_DIN[52]``. ``eco_mend/6_final.odb`` has the MD5 of signoff-14's (``1bff9c50...``), so the layout is eco-14, and the views that ``make views`` wrote (Liberty at both corners, LEF, pin order) are byte for byte the committed ones, which the rebuilt check confirms.

Result
------

::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record
   own checks: all passed (gray buses, clock trees, utilization, floorplan, scan shift, four-state run, deskew latency)

The result lines are in ``signoff-15/make_signoff.log``. ``runs/signoff.csv``, written again with ``--record``, is unchanged: every recorded figure equals signoff-14's.

.. list-table:: Figures of signoff-15 (eco-14)
   :header-rows: 1

   * - Item
     - Figure
   * - setup in ``func`` at slow, typical, fast
     - +0.061, +2.273, +2.971 ns
   * - setup in ``shift`` at slow
     - +17.269 ns
   * - hold in ``func`` at fast, slow, typical; in ``shift`` at fast
     - +0.048, +0.087, +0.076 ns; +0.048 ns
   * - worst clock pin slew at typical
     - 125.2 ps (limit 150)
   * - core tree at slow and fast, earliest / latest / skew (own check, extracted)
     - 2.135 / 2.629 / 0.494 ns; 0.891 / 1.064 / 0.173 ns
   * - lane trees at slow, latest and skew at most
     - 1.366 ns (lane 2) and 0.231 ns (lane 0)
   * - power on the workload, typical; clock network
     - 54.34 mW; 16.93 mW (goal at most 19.0 mW)
   * - IR drop
     - 0.044% VDD (0.522 mV), 0.054% VSS (0.653 mV)
   * - routing
     - 752,589 vias, 5,366,892 um of wire, 0 router violations, 0 DRC markers
   * - utilization of the core
     - 58.8%
   * - bench
     - 20 of 20 items; its runs took 126 s in all (signoff-14: 96 s), against the 40 s aim, with the other checks and the own checks running beside them

The worst path of each mode and corner, taken from this run's timing reports with ``scripts/worst_paths.py``, is line for line the file in ``eco-14/paths/`` (signoff-14) but for the run's name in the first line, and the own checks' clock tree reports equal ``eco-14/clock_trees_slow.txt`` and ``_fast.txt``. ``signoff-15/clock_power.txt`` is the clock network by tree, level and cell from this run's power check: the same figures as signoff-14's, and the check's ``clock_power_mw`` equal to the script's total.
