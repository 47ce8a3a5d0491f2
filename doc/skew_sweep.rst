Lane skew sweep
===============

The lane front aligns the four lanes on their multiframe markers across up to 8 characters of skew, while the lane clocks run up to 100 ppm away from ``core_clk`` (specification, Lane receivers and deskew, Alignment). The top-level testbench sweeps that skew in six runs, three with the lane clocks at +100 ppm and three at -100 ppm. Each run delays every lane by its own number of characters and starts it at its own clock phase. It checks six wideband captures of the aligned samples bit-exact against the ADC words, and compares every other record with the reference model (Testbench, Runs). A run passes when the bench ends it with ``BENCH PASS``.

Skew points
-----------

The testbench sends the characters of each lane late by the lane's skew, a whole number of characters, and shifts the lane's clock by its phase, 0 to 24,999 ps, drawn from the case's seed (Testbench, Clocks and resets). Both are given in the case's ``params.hex``. The skew of a lane at its pins is the time by which its characters arrive after those of the earliest lane, in characters of 25 ns. It is the difference of the two lanes' skews plus the difference of their phases. The earliest lane is the lane with the smallest skew and, among lanes of equal skew, the smallest phase. A character at 100 ppm differs from 25 ns by 2.5 ps, which is neglected.

A point is a skew of k characters (0 to 8) with the lane clocks at +100 or at -100 ppm. A run at that offset exercises the point when one of its lanes other than the earliest lies within half a character of k, that is from k - 0.5 up to but not including k + 0.5. A point at 0 therefore needs a second lane within half a character of the earliest one. The point passes when a run that exercises it passes.

The phases are counted because they move a lane by up to a character. In ``sweep_minus`` lane 0 is sent 8 characters late, but its clock runs 15.6 ns ahead of lane 2's, so its characters arrive 7.37 characters after those of lane 2, which exercises 7 and not 8.

Results
-------

Every point passes, and each is exercised by exactly one lane. The largest skew reached is 8.04 characters at +100 ppm (``sweep_plus_4``) and at -100 ppm (``sweep_minus_4``).

The two tables below are written by ``scripts/skew_sweep.py`` from the sweep cases and the run logs of the sign-off bench check, for example ``python3 scripts/skew_sweep.py build/signoff/brx/bench``. The script exits with an error when a point is missed, when a sweep run fails, or when a case file or run log is missing or cannot be read. The logs quoted here are those of the bench check run on commit ``281510b`` (``signoff run signoff/brx.toml --only bench -j 2``), with the twelve runs in the bench list, built by Verilator 5.046. The line quoted is the last ``BENCH`` line of each run's log, which follows ``FIGURE cycles``.

.. list-table:: Sweep runs
   :header-rows: 1

   * - Run
     - Lane clocks
     - Skews, characters
     - Phases, ps
     - Earliest lane
     - Lane skews, characters
     - Log line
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
     - 8, 3, 5, 0
     - 15908, 7242, 10261, 14961
     - 3
     - lane 0 at 8.04, lane 1 at 2.69, lane 2 at 4.81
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
   * - ``case=sweep_minus_4``
     - -100 ppm
     - 0, 0, 3, 8
     - 6531, 9516, 11419, 7545
     - 0
     - lane 1 at 0.12, lane 2 at 3.20, lane 3 at 8.04
     - line 2, ``BENCH PASS``

.. list-table:: Lane skew points
   :header-rows: 1

   * - Skew, characters
     - +100 ppm
     - -100 ppm
   * - 0
     - ``case=sweep_plus_2`` lane 0 at 0.03, line 2, ``BENCH PASS``
     - ``case=sweep_minus_4`` lane 1 at 0.12, line 2, ``BENCH PASS``
   * - 1
     - ``case=sweep_plus_3`` lane 2 at 1.34, line 2, ``BENCH PASS``
     - ``case=sweep_minus_2`` lane 2 at 0.57, line 2, ``BENCH PASS``
   * - 2
     - ``case=sweep_plus_3`` lane 1 at 2.20, line 2, ``BENCH PASS``
     - ``case=sweep_minus`` lane 3 at 1.98, line 2, ``BENCH PASS``
   * - 3
     - ``case=sweep_plus_4`` lane 1 at 2.69, line 2, ``BENCH PASS``
     - ``case=sweep_minus_4`` lane 2 at 3.20, line 2, ``BENCH PASS``
   * - 4
     - ``case=sweep_plus_2`` lane 2 at 3.75, line 2, ``BENCH PASS``
     - ``case=sweep_minus_2`` lane 0 at 4.44, line 2, ``BENCH PASS``
   * - 5
     - ``case=sweep_plus_4`` lane 2 at 4.81, line 2, ``BENCH PASS``
     - ``case=sweep_minus`` lane 1 at 4.86, line 2, ``BENCH PASS``
   * - 6
     - ``case=sweep_plus_3`` lane 0 at 6.18, line 2, ``BENCH PASS``
     - ``case=sweep_minus_2`` lane 3 at 6.18, line 2, ``BENCH PASS``
   * - 7
     - ``case=sweep_plus_2`` lane 3 at 6.77, line 2, ``BENCH PASS``
     - ``case=sweep_minus`` lane 0 at 7.37, line 2, ``BENCH PASS``
   * - 8
     - ``case=sweep_plus_4`` lane 0 at 8.04, line 2, ``BENCH PASS``
     - ``case=sweep_minus_4`` lane 3 at 8.04, line 2, ``BENCH PASS``

Run history
-----------

The first four runs (``sweep_plus``, ``sweep_minus``, ``sweep_plus_2`` and ``sweep_minus_2``) left six points unexercised: 1, 2 and 6 characters at +100 ppm, and 0, 3 and 8 characters at -100 ppm. Their lane-to-lane differences take every value from 0 to 8 only when both offsets are counted together, and the phases of ``sweep_minus`` bring its 8-character lane to 7.37. The runs ``sweep_plus_3`` and ``sweep_minus_3`` were added for these six points. The case generator wrote them like the other sweep cases, with the same commands, tones and length, and with the seeds 111 and 112, the next unused ones. Their skews were chosen after the phases that these seeds draw were known, so that every lane lies within half a character of its point.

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

The eight-character point was then reached only at 7.97 characters at +100 ppm (``sweep_plus``) and at 7.67 at -100 ppm (``sweep_minus_3``), because the phases of each 8-character lane put it short of 8. The runs ``sweep_plus_4`` and ``sweep_minus_4`` replace these two runs. They exercise the same points, 3, 5 and 8 characters at +100 ppm and 0, 3 and 8 at -100 ppm, each with one lane, and they put the 8-character lane within 0.05 of a character of 8. The runs are replaced and not added because the sign-off design check accepts at most twelve bench runs. ``sweep_plus`` passed in every recorded bench run, from signoff-1 to signoff-11 and release-1, and ``sweep_minus_3`` in every one since it was added, from signoff-3 on. Both also passed in the bench checks on commits ``e7457aa`` and ``270bfc3``.

The case generator writes the two runs like the other sweep cases, with the same commands, tones and length, and draws the four lane phases from the seed. Skews of 0 and 8 on two lanes put the later one within 0.05 of 8 only when their phases lie within 1,250 ps of each other. Because no skew can exceed 8, the only other way is a pair of phases 23,750 ps or more apart, sent 0 and 7 characters late. At -100 ppm the point at 0 also needs a third lane less than half a character after the earliest lane, with a phase up to 12,500 ps after the earliest lane's at the same skew, or more than 12,500 ps before it at a skew one character larger. The seeds were taken in order from 113, and seeds 114 and 119 were left out because first versions of these two runs had used them. Seeds 113, 115 to 118, 121 and 122 draw no such pair. Seed 120 draws 15,908 and 14,961 ps on lanes 0 and 3, so it serves +100 ppm, but lanes 1 and 2 lie 7,719 and 4,700 ps before lane 3 and cannot give the point at 0. Seed 123 draws 6,531 and 7,545 ps on lanes 0 and 3, and lane 1 lies 2,985 ps after lane 0. ``sweep_plus_4`` therefore takes seed 120 and ``sweep_minus_4`` seed 123. In each pair the lane with the later phase is sent 8 characters late and the other not at all, so the last lane lies just past 8 (8.04 in both runs) and not short of it. The other two lanes take the remaining two points, the lower-numbered lane the smaller point, each at the skew that puts it within half a character of its point. A lane's distance from its point depends only on its phase, so the other order would give the same distances. This places lanes 1 and 2 of ``sweep_plus_4`` at 2.69 and 4.81 characters (points 3 and 5) and those of ``sweep_minus_4`` at 0.12 and 3.20 characters (points 0 and 3).

.. list-table:: Sign-off bench and coverage, before and after the replacement
   :header-rows: 1

   * - Figure
     - With ``sweep_plus`` and ``sweep_minus_3``
     - With ``sweep_plus_4`` and ``sweep_minus_4``
   * - Simulation time of all runs (``rtl_simulation_s``)
     - 82.0 s
     - 89.2 s
   * - Simulation time of the two runs that differ
     - 0.53 s and 0.54 s
     - 0.56 s and 0.55 s
   * - Line coverage
     - 98.065% (2,787 of 2,842)
     - 98.065% (2,787 of 2,842)
   * - Branch coverage
     - 96.984% (1,479 of 1,525)
     - 96.984% (1,479 of 1,525)
   * - Mutants caught, all modules and control logic
     - 26 of 30 and 18 of 20
     - 26 of 30 and 18 of 20
   * - ``bench_cycles``, ``bench_min_cycles``
     - 2,688,209 and 44,848
     - 2,688,209 and 44,848
   * - ``bench_grid_cycles``
     - 58,792
     - 58,792
   * - Runs that end in ``BENCH PASS``
     - 12 of 12
     - 12 of 12

The bench figures of the first column come from ``signoff run signoff/brx.toml --only bench -j 2`` at commit ``e7457aa``, whose bench list still held the replaced runs, its coverage from the twelve-run column of the table above, and its mutants from signoff-10. The second column comes from the bench check run on commit ``281510b`` and from ``signoff run signoff/brx.toml -j 2`` with ``--only coverage`` and with ``--only mutants`` on the same commit. The same six mutants survive in both. Gate simulation was not run with the two new runs. The simulation times are the runs' processor times as Verilator reports them, and the machine was shared with other jobs, so the total moves by several seconds between repeats while the cycle counts stay the same. ``signoff run signoff/brx.toml --only design -j 2`` passes on commit ``281510b``.

Known limits
------------

* No lane is more than 8.04 characters behind the earliest lane. The window of 10 characters also allows for up to 2 characters of difference between the lanes' synchronizers, and no run reaches further into that allowance than the 0.04 of ``sweep_plus_4`` and ``sweep_minus_4``.
* Each point is exercised by one lane of one run, at one set of lane phases. In every run the lanes drift by more than a character against ``core_clk``, but alignment takes place once, at the phase at which the run starts.
* A probe on a copy of the RTL, which is not kept and was built like the sign-off bench, shortened the deskew hold window from 10 to 7 characters. With the bench list of commit ``281510b``, ``sweep_plus_4`` failed with ``BENCH FAIL lane event record 0 word 0: got 1_4401100000000000, expected 1_4101f00000000000`` and ``sweep_minus_4`` with ``got 1_4401800000000000``, each a sequence that ended unaligned in place of the alignment. ``reset_core`` and ``reset_lane2`` failed as well, and the other four sweep runs passed. With a window of 8 characters all twelve runs passed. The sweep therefore shows alignment up to 8.04 characters of skew, but not the margin that the window keeps beyond 8. An earlier probe of the same kind on the six sweep runs before the replacement failed only ``sweep_plus``.
* The runs ``reset_core`` at +100 ppm and ``reset_lane0`` and ``reset_lane2`` at -100 ppm also align skewed lanes. They are left out of the tables so that every point rests on the wideband checks of a sweep run.
* ``scripts/skew_sweep.py`` pairs each case with its log by the run's name alone, because a log does not record the case's seed or skews. The logs of the bench check run on commit ``270bfc3`` hold ``sweep_plus_4`` and ``sweep_minus_4`` of seeds 114 and 119, and the script tabulates them against the present case files without an error. On the logs of the bench check at commit ``e7457aa``, which hold neither run, the script reports both logs as missing and the six points that they exercise as missed, and exits with status 1.
* The script was seen to fail on bad inputs. With ``BENCH FAIL`` written into the log of ``sweep_plus`` of the six-run bench it marked the points at 3, 5 and 8 characters at +100 ppm as misses. On the logs of the ten-run bench it reported the two logs of the added runs as missing. Given only the four earlier cases it reported the six misses listed above. Before a failed sweep run was made an error of its own, a ``BENCH FAIL`` written into the log of the first ``sweep_minus_4`` left the exit status at 0, because ``sweep_minus_3`` passed the 8-character point as well. On copies of the logs of the bench check run on commit ``281510b``, ``BENCH FAIL`` written into the log of ``sweep_minus_4`` gave ``error: sweep_minus_4 failed, line 2: BENCH FAIL lane event record 0 word 0``, and in the log of ``sweep_plus_4`` it marked the points at 3, 5 and 8 characters at +100 ppm as misses and the run as failed. It exited with status 1 each time.
