signoff-10: the core tree trimmed in the first ECO round (eco-8, eco-9)
========================================================================

The fifth core tree run, and the first with the trim in the flow. Commit ``246b386`` adds ``flow/eco_trim.tcl`` and its step in the first ECO round (run trim-1 tried the same change by hand on route-6's layout), and lists the removed buffers and the buffers that they drove under ``[frozen]`` ``except``. The build folder was a copy of signoff-8's, whose stages up to route-7 keep their keys at this commit, so ``make views`` ran only the two ECO rounds (eco-8 and eco-9) and the hand-off views, 74 minutes in all. eco-9's slow and fast Liberty views were then committed (``db4144c``; LEF and pin order equal the committed ones), and ``make signoff`` at that commit on the same build found every stage up to date and ran ``signoff run signoff/brx.toml --record -j 12`` and the own checks, in 31 minutes. The result lines are in ``signoff-10/signoff.txt``, the trim step's lines in ``signoff-10/eco_trim.txt``, the own checks' outputs, the worst paths and the layout picture under ``eco-9/``, and the recorded figures in ``runs/signoff.csv`` (``c440c24``).

The trim step
-------------

``flow/eco_trim.tcl`` read route-7's database with the sign-off extraction at slow and the functional constraints, one thread, in 2.3 minutes. It grouped the 11,540 ``core_clk`` registers by the lowest of the tree builder's delay buffers on their clock path and picked each group whose latest register arrives after 2.65 ns:

.. list-table:: Groups picked on route-7 (slow, extracted, before the ECO rounds)
   :header-rows: 1

   * - Delay buffer
     - Tap
     - Registers
     - Arrivals (ns)
     - Drives
   * - ``delaybuf_64_core_clk``
     - ``core_tap_9``
     - 297
     - 2.517 to 2.786
     - ``clkbuf_regs_5_core_clk``
   * - ``delaybuf_172_core_clk``
     - lane 2 band
     - 37
     - 2.731 to 2.739
     - ``core_band_lane2_1``
   * - ``delaybuf_24_core_clk``
     - ``core_tap_13``
     - 136
     - 2.643 to 2.698
     - ``clkbuf_regs_1_core_clk``
   * - ``delaybuf_51_core_clk``
     - ``core_tap_11``
     - 59
     - 2.635 to 2.678
     - ``clkbuf_regs_3_core_clk``
   * - ``delaybuf_68_core_clk``
     - ``core_tap_8``
     - 387
     - 2.502 to 2.666
     - ``clkbuf_regs_6_core_clk``
   * - ``delaybuf_61_core_clk``
     - ``core_tap_9``
     - 52
     - 2.629 to 2.663
     - ``clkbuf_1_0__f_core_tap_9_net``

The next group, ``delaybuf_70_core_clk`` (``core_tap_9``), ends at 2.646 ns and was left. No two picked buffers lie on one clock path, so no group lost two. These are trim-1's four buffers and two more: on route-7 the groups under ``core_tap_8`` and the second one under ``core_tap_9`` sit just over 2.65 ns, where eco-7 had one of them at 2.652 ns.

The ECO rounds
--------------

.. list-table:: Stages (stamp times)
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - first ECO round (eco-8): extraction of route-7, trim step, repair and routing
     - 36
     - six delay buffers taken out; setup -0.350 ns and hold -0.265 ns before repair, +0.070 ns and +0.050 ns after; 1,232 cells new, resized or moved and 6 removed
   * - second ECO round (eco-9), from eco-8's extraction
     - 26
     - setup -0.060 ns and hold +0.036 ns before repair, +0.074 ns and +0.050 ns after; 24 cells new, resized or moved
   * - hand-off views
     - 12
     - every view built and read back
   * - sign-off run and own checks
     - 31
     - below

The ECO rounds' slack is the flow's estimate with both modes and both corners in one session. eco-6, the first round on the same routed database without the trim (signoff-8), also read -0.350 ns and -0.265 ns before repair, since the trim comes after that first report.

Result
------

::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record
   own checks: all passed

.. list-table:: Figures of eco-9, with eco-7 (release 1.0, signoff-9) beside them
   :header-rows: 1

   * - Item
     - eco-9
     - eco-7
   * - core tree at slow, earliest / latest / skew, extracted (own check)
     - 2.276 / 2.673 / 0.397 ns, pass
     - 2.283 / 2.777 / 0.494 ns, FAIL
   * - core tree at fast
     - 1.002 / 1.197 / 0.195 ns
     - 1.006 / 1.245 / 0.239 ns
   * - lane trees at slow, at most
     - 1.682 ns and 0.350 ns
     - 1.682 ns and 0.351 ns
   * - setup in ``func`` at slow, typical, fast
     - +0.084, +1.699, +2.512 ns
     - +0.016, +1.699, +2.512 ns
   * - setup in ``shift`` at slow
     - +17.290 ns
     - +17.303 ns
   * - hold, worst (fast, both modes)
     - +0.047 ns
     - +0.047 ns
   * - hold in ``func`` at slow and typical
     - +0.146 and +0.120 ns
     - +0.107 and +0.094 ns
   * - power (workload, typical)
     - 75.70 mW
     - 75.83 mW
   * - IR drop at the 300 and 297 feed points
     - 0.081% on VDD, 0.066% on VSS
     - 0.081% and 0.066%
   * - frozen against route-7
     - pass: 240 cells added, 6 removed, 27 resized, 19 moved, 3,659 nets rerouted
     - pass
   * - DRC, LVS, routing
     - pass, 0 DRC markers (the kit's extra rules and density not run; SRAMs black boxes)
     - the same
   * - coverage, mutants
     - 98.1% lines, 97.0% branches; 26 of 30 and 18 of 20, the same six survivors
     - the same
   * - Gray buses, spread at the synchronizer and slowest bit
     - at most 0.612 ns and 1.772 ns at slow, 0.248 ns and 0.727 ns at fast (lane 1's write pointer)
     - 0.599 ns and 1.757 ns, 0.244 ns and 0.723 ns
   * - utilization, floorplan, scan shift, four-state run, deskew latency
     - pass: 60.8% of the core, every lane cell in its region, eight chains of 1,547 with 40 lockup latches, no unknown control output after reset, at most 10 cycles
     - the same

Worst setup at slow is again in the deskew queue, now ``u_deskew/g_queue[1].count[0]`` to ``g_queue[2].first[1]`` at +0.084 ns (eco-7: from ``g_queue[0].count[0]``, +0.016 ns). Its clock arrives at launch and capture within 0.01 ns of eco-7's (2.489 and 2.241 ns against 2.485 and 2.247 ns), so the gain lies in the data path that repair and routing left, 9.954 ns of arrival against 10.028 ns, and not in the trimmed tree. The insertion limit holds with 0.027 ns to spare at slow. ``scripts/skew_sweep.py`` on this run's bench logs gives the tables of the Lane skew sweep document unchanged, with no point missed.

What this run does not show
---------------------------

The layout is rebuilt from route-7 in signoff-8's build folder, not from a clean checkout: the stages up to route-7 ran at ``3eec7bc`` in signoff-8 with the same inputs. A clean checkout's ``make signoff`` takes about four hours, and detailed placement did not repeat route-6 in one of five runs (signoff-8), so a rebuild may give a slightly different layout whose Liberty views differ from the committed ones by more than the rebuilt check's 1%. The trim step would then pick from that layout's arrivals, and a different choice of buffers fails frozen against the names in ``except``.

.. image:: eco-9/layout.jpg
