Lane skew sweep
===============

The lane front aligns the four lanes on their multiframe markers across up to 8 characters of skew, while the lane clocks run up to 100 ppm away from ``core_clk`` (specification, Lane receivers and deskew, Alignment). The top-level testbench sweeps that skew in eight runs, four with the lane clocks at +100 ppm and four at -100 ppm. Each run delays every lane by its own number of characters and starts it at its own clock phase. It checks six wideband captures of the aligned samples bit-exact against the ADC words, and compares every other record with the reference model (Testbench, Runs). A run passes when the bench ends it with ``BENCH PASS``.

Skew points
-----------

The testbench sends the characters of each lane late by the lane's skew, a whole number of characters, and shifts the lane's clock by its phase, 0 to 24,999 ps, drawn from the case's seed (Testbench, Clocks and resets). Both are given in the case's ``params.hex``. The skew of a lane at its pins is the time by which its characters arrive after those of the earliest lane, in characters of 25 ns. It is the difference of the two lanes' skews plus the difference of their phases. The earliest lane is the lane with the smallest skew and, among lanes of equal skew, the smallest phase. A character at 100 ppm differs from 25 ns by 2.5 ps, which is neglected.

A point is a skew of k characters (0 to 8) with the lane clocks at +100 or at -100 ppm. A run at that offset exercises the point when one of its lanes other than the earliest lies within half a character of k, that is from k - 0.5 up to but not including k + 0.5. A point at 0 therefore needs a second lane within half a character of the earliest one. The point passes when a run that exercises it passes.

The phases are counted because they move a lane by up to a character. In ``sweep_minus`` lane 0 is sent 8 characters late, but its clock runs 15.6 ns ahead of lane 2's, so its characters arrive 7.37 characters after those of lane 2, which exercises 7 and not 8.

Results
-------

Every point passes. The points at 1 and 8 characters at both offsets, at 5 characters at +100 ppm and at 4 characters at -100 ppm are exercised by two lanes, the others by one. The largest skew reached is 8.02 characters at +100 ppm (``sweep_plus_4``) and 8.04 characters at -100 ppm (``sweep_minus_4``).

The two tables below are written by ``scripts/skew_sweep.py`` from the sweep cases and the run logs of the sign-off bench check, for example ``python3 scripts/skew_sweep.py build/signoff/brx/bench``. The script exits with an error when a point is missed, when a sweep run fails, or when a case file or run log is missing or cannot be read. The logs quoted here are those of the bench check run on commit ``e7b0f5b`` (``signoff run signoff/brx.toml --only bench -j 2``), with the fourteen runs in the bench list, built by Verilator 5.046. The line quoted is the last ``BENCH`` line of each run's log, which follows ``FIGURE cycles``. The bench logs of earlier sign-off runs hold no log of ``sweep_plus_4`` and ``sweep_minus_4``, so the script reports those two logs as missing and exits with an error on them.

.. list-table:: Sweep runs
   :header-rows: 1

   * - Run
     - Lane clocks
     - Skews, characters
     - Phases, ps
     - Earliest lane
     - Lane skews, characters
     - Log line
   * - ``case=sweep_plus``
     - +100 ppm
     - 0, 3, 8, 5
     - 24066, 16317, 23298, 13227
     - 0
     - lane 1 at 2.69, lane 2 at 7.97, lane 3 at 4.57
     - line 2, ``BENCH PASS``
   * - ``case=sweep_plus_2``
     - +100 ppm
     - 1, 1, 5, 8
     - 19192, 18324, 12034, 12690
     - 1
     - lane 0 at 0.03, lane 2 at 3.75, lane 3 at 6.77
     - line 2, ``BENCH PASS``
   * - ``case=sweep_plus_3``
     - +100 ppm
     - 6, 2, 1, 0
     - 20994, 21483, 24856, 16419
     - 3
     - lane 0 at 6.18, lane 1 at 2.20, lane 2 at 1.34
     - line 2, ``BENCH PASS``
   * - ``case=sweep_plus_4``
     - +100 ppm
     - 8, 0, 0, 4
     - 4470, 4056, 22563, 19864
     - 1
     - lane 0 at 8.02, lane 2 at 0.74, lane 3 at 4.63
     - line 2, ``BENCH PASS``
   * - ``case=sweep_minus``
     - -100 ppm
     - 8, 5, 0, 2
     - 7397, 19587, 23036, 22597
     - 2
     - lane 0 at 7.37, lane 1 at 4.86, lane 3 at 1.98
     - line 2, ``BENCH PASS``
   * - ``case=sweep_minus_2``
     - -100 ppm
     - 4, 0, 1, 6
     - 21655, 10776, 46, 15191
     - 1
     - lane 0 at 4.44, lane 2 at 0.57, lane 3 at 6.18
     - line 2, ``BENCH PASS``
   * - ``case=sweep_minus_3``
     - -100 ppm
     - 8, 0, 3, 0
     - 5209, 14691, 10619, 13462
     - 3
     - lane 0 at 7.67, lane 1 at 0.05, lane 2 at 2.89
     - line 2, ``BENCH PASS``
   * - ``case=sweep_minus_4``
     - -100 ppm
     - 4, 0, 2, 8
     - 21618, 17943, 1127, 18900
     - 1
     - lane 0 at 4.15, lane 2 at 1.33, lane 3 at 8.04
     - line 2, ``BENCH PASS``

.. list-table:: Lane skew points
   :header-rows: 1

   * - Skew, characters
     - +100 ppm
     - -100 ppm
   * - 0
     - ``case=sweep_plus_2`` lane 0 at 0.03, line 2, ``BENCH PASS``
     - ``case=sweep_minus_3`` lane 1 at 0.05, line 2, ``BENCH PASS``
   * - 1
     - ``case=sweep_plus_3`` lane 2 at 1.34, line 2, ``BENCH PASS``; ``case=sweep_plus_4`` lane 2 at 0.74, line 2, ``BENCH PASS``
     - ``case=sweep_minus_2`` lane 2 at 0.57, line 2, ``BENCH PASS``; ``case=sweep_minus_4`` lane 2 at 1.33, line 2, ``BENCH PASS``
   * - 2
     - ``case=sweep_plus_3`` lane 1 at 2.20, line 2, ``BENCH PASS``
     - ``case=sweep_minus`` lane 3 at 1.98, line 2, ``BENCH PASS``
   * - 3
     - ``case=sweep_plus`` lane 1 at 2.69, line 2, ``BENCH PASS``
     - ``case=sweep_minus_3`` lane 2 at 2.89, line 2, ``BENCH PASS``
   * - 4
     - ``case=sweep_plus_2`` lane 2 at 3.75, line 2, ``BENCH PASS``
     - ``case=sweep_minus_2`` lane 0 at 4.44, line 2, ``BENCH PASS``; ``case=sweep_minus_4`` lane 0 at 4.15, line 2, ``BENCH PASS``
   * - 5
     - ``case=sweep_plus`` lane 3 at 4.57, line 2, ``BENCH PASS``; ``case=sweep_plus_4`` lane 3 at 4.63, line 2, ``BENCH PASS``
     - ``case=sweep_minus`` lane 1 at 4.86, line 2, ``BENCH PASS``
   * - 6
     - ``case=sweep_plus_3`` lane 0 at 6.18, line 2, ``BENCH PASS``
     - ``case=sweep_minus_2`` lane 3 at 6.18, line 2, ``BENCH PASS``
   * - 7
     - ``case=sweep_plus_2`` lane 3 at 6.77, line 2, ``BENCH PASS``
     - ``case=sweep_minus`` lane 0 at 7.37, line 2, ``BENCH PASS``
   * - 8
     - ``case=sweep_plus`` lane 2 at 7.97, line 2, ``BENCH PASS``; ``case=sweep_plus_4`` lane 0 at 8.02, line 2, ``BENCH PASS``
     - ``case=sweep_minus_3`` lane 0 at 7.67, line 2, ``BENCH PASS``; ``case=sweep_minus_4`` lane 3 at 8.04, line 2, ``BENCH PASS``

Added runs
----------

The four earlier runs (``sweep_plus``, ``sweep_minus``, ``sweep_plus_2`` and ``sweep_minus_2``) left six points unexercised: 1, 2 and 6 characters at +100 ppm, and 0, 3 and 8 characters at -100 ppm. Their lane-to-lane differences take every value from 0 to 8 only when both offsets are counted together, and the phases of ``sweep_minus`` bring its 8-character lane to 7.37. The runs ``sweep_plus_3`` and ``sweep_minus_3`` cover these six points. The case generator writes them like the other sweep cases, with the same commands, tones and length, and with the seeds 111 and 112, the next unused ones. Their skews were chosen after the phases that these seeds draw were known, so that every lane lies within half a character of its point.

.. list-table:: Sign-off bench and coverage, ten and twelve runs
   :header-rows: 1

   * - Figure
     - Ten runs
     - Twelve runs
   * - Simulation time of all runs (``rtl_simulation_s``)
     - 194 s
     - 200 s
   * - Simulation time of ``sweep_plus_3`` and ``sweep_minus_3``
     - 
     - 1.3 s and 1.4 s
   * - Line coverage
     - 98.065% (2,787 of 2,842)
     - 98.065% (2,787 of 2,842)
   * - Branch coverage
     - 96.984% (1,479 of 1,525)
     - 96.984% (1,479 of 1,525)
   * - ``bench_cycles``, ``bench_min_cycles``
     - 2,688,209 and 44,848
     - 2,688,209 and 44,848
   * - ``bench_grid_cycles``
     - 58,792
     - 58,792

Both columns come from ``signoff run signoff/brx.toml -j 2`` with ``--only bench`` and with ``--only coverage`` on the same RTL and testbench, the first column with the bench list as committed at ``2e63ab6`` and the second with the two runs added after ``+case=sweep_minus_2``. The machine was shared with a place-and-route run, so the total time moves by a few seconds between repeats. The uncovered lines and branches are the same in both. The bench remains far over the 40 s that keeps gate simulation and the mutant check quick, and with these two runs the list held twelve runs, the most that the sign-off design check accepts.

The eight-character point was then reached only at 7.97 characters at +100 ppm (``sweep_plus``) and at 7.67 at -100 ppm (``sweep_minus_3``), because the phases of each 8-character lane put it short of 8. The runs ``sweep_plus_4`` and ``sweep_minus_4`` each place a lane within 0.05 of a character of 8. The case generator writes them like the other sweep cases, with the same commands, tones and length. It draws the four lane phases from the seed, and skews of 0 and 8 on two lanes put the later one within 0.05 of 8 only when their phases lie within 1,250 ps of each other. Because no skew can exceed 8, the only other way is a pair of phases 23,750 ps or more apart, sent 0 and 7 characters late. Of the unused seeds from 113 on, 113 and 115 to 118 draw no such pair, so no choice of skews reaches 8 within 0.05 with them. Seed 114 is the first that does, with 4,470 and 4,056 ps on lanes 0 and 1, and seed 119 the second, with 17,943 and 18,900 ps on lanes 1 and 3. ``sweep_plus_4`` takes seed 114 and ``sweep_minus_4`` seed 119. In each pair the lane with the later phase is sent 8 characters late and the other not at all, so the last lane lies just past 8 (8.02 and 8.04) and not short of it. The two remaining lanes of each run were placed on the points whose nearest lane at that offset lay furthest from them, at 0.74 and 4.63 characters at +100 ppm (points 1 and 5) and at 1.33 and 4.15 characters at -100 ppm (points 1 and 4).

.. list-table:: Sign-off bench, twelve and fourteen runs
   :header-rows: 1

   * - Figure
     - Twelve runs
     - Fourteen runs
   * - Simulation time of all runs (``rtl_simulation_s``)
     - 82.0 s
     - 82.8 s
   * - Run time of ``sweep_plus_4`` and ``sweep_minus_4`` (Verilator's wall time)
     - 
     - 0.53 s and 0.54 s
   * - ``bench_cycles``, ``bench_min_cycles``
     - 2,688,209 and 44,848
     - 2,688,209 and 44,848
   * - ``bench_grid_cycles``
     - 58,792
     - 58,792
   * - Runs that end in ``BENCH PASS``
     - 12 of 12
     - 14 of 14

Both columns come from ``signoff run signoff/brx.toml --only bench -j 2`` on the same RTL and testbench, the first at commit ``48868a1``, where the two cases exist but the bench list does not hold them, and the second in the bench check run on commit ``e7b0f5b``. Each sweep run takes about 0.54 s, so the two runs add about a second. Coverage was not run with the fourteen runs. The bench list now holds two runs more than the twelve that the sign-off design check accepts, so ``signoff run signoff/brx.toml --only design`` fails on commit ``e7b0f5b`` with ``fail bench/runs: 14 runs (at most 12)``.

Known limits
------------

* No lane is more than 8.04 characters behind the earliest lane. The window of 10 characters also allows for up to 2 characters of difference between the lanes' synchronizers, and no run reaches further into that allowance than the 0.04 of ``sweep_minus_4``.
* Each point is exercised by one or two lanes, at one or two sets of lane phases. In every run the lanes drift by more than a character against ``core_clk``, but alignment takes place once, at the phase at which the run starts.
* A probe on a copy of the RTL, which is not kept and was built like the sign-off bench, shortened the deskew hold window from 10 to 7 characters. Only ``sweep_plus`` failed, with ``BENCH FAIL lane event record 0 word 0: got 1_4401400000000000, expected 1_4101f00000000000``, a sequence that ended unaligned in place of the alignment. ``sweep_minus_3`` and ``sweep_minus``, whose last lanes are at 7.67 and 7.37, passed. With a window of 8 characters all six runs passed. The probe was not repeated with ``sweep_plus_4`` and ``sweep_minus_4``. The sweep therefore shows alignment up to 8.04 characters of skew, but not the margin that the window keeps beyond that.
* The runs ``reset_core`` at +100 ppm and ``reset_lane0`` and ``reset_lane2`` at -100 ppm also align skewed lanes. They are left out of the tables so that every point rests on the wideband checks of a sweep run.
* ``scripts/skew_sweep.py`` was seen to fail on three bad inputs with the six runs. With ``BENCH FAIL`` written into the log of ``sweep_plus`` it marked the points at 3, 5 and 8 characters at +100 ppm as misses. On the logs of the ten-run bench it reported the two logs of the added runs as missing. Given only the four earlier cases it reported the six misses listed above. It exited with status 1 each time.
* With ``BENCH FAIL`` written into the log of ``sweep_minus_4``, the script marked that run's lanes as misses but still exited with status 0, because ``sweep_minus_3`` at 7.67 passes the 8-character point as well. A failed sweep run is now an error of its own. On copies of the logs of the bench check run on commit ``e7b0f5b`` it then exited with status 1 and ``error: sweep_minus_4 failed, line 2: BENCH FAIL lane event record 0 word 0``, with the ``BENCH PASS`` line of ``sweep_minus_4`` removed it reported ``run.case=sweep_minus_4.log has no BENCH line``, and with ``BENCH FAIL`` in the log of ``sweep_plus`` it reported the point at 3 characters at +100 ppm as missed and the run as failed. On the logs of the twelve-run bench at ``48868a1`` it reported the logs of ``sweep_plus_4`` and ``sweep_minus_4`` as missing. It exited with status 1 each time.
