eco-16: full flow on the RTL with release 1.4's reject rule and the mends F1 to F4
===================================================================================

``make views`` in the project's own checkout from 01:54, with ``build`` a link to an empty folder, at commit ``d95e967`` and the commits after it that touch no stage input until ``e47e3cb``. The stages ran at the flow's pinned thread counts (4, and 12 for routing and after) beside the unit testbenches, model runs model-1 and model-2, a coverage run and the model tests. The RTL is release 1.3's with the reject rule of the Specification (False acquisitions) and the mends of Design review F1 to F4; the floorplan, constraints and flow are release 1.3's.

The stages up to the second ECO round ran in one session, and the mend step there with its new session at slow (below), after the make that had started the run was stopped at the end of the second round and started again, so that it read the changed Makefile. That mend step was stopped in its final report. In the next session, on the same build folder, ``make views`` ran the mend step again from 08:14 and the views, and ``make signoff`` ran from 09:26: SIGNOFF FAIL on setup at slow and on the ``[frozen]`` clock tree (First sign-off, below). The mend step then gained its setup session (commit ``e0359b6``), and ``make views`` ran the mend step and the views again from 10:45; ``make signoff`` on that layout (run signoff-16, 13:52 to 15:04) gave SIGNOFF PASS.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 01:58
     - 86,364 cells by ``flow/cell_count.tcl`` (release 1.3: 86,022 ``logic_cells``)
   * - floorplan
     - 01:59
     - frozen die 4,479.36 x 995.40 um, 53.9% at the start
   * - placement
     - 02:11
     - timing-driven, worst slack -0.17 ns at its last estimate; the early sign-off of ``3_place.odb`` passes (lock, exceptions, constrained, sdc)
   * - tree
     - 02:19
     - setup +0.005 ns and hold +0.032 ns after the tree stage's repair, estimated
   * - global routing
     - 02:31
     - no overflow, 7,378,488 um, 107,461 nets
   * - detailed routing
     - 03:55
     - 0 violations, one antenna round (one net), 6 lane diodes moved into their regions in a second round, 757,482 vias, 5,390,919 um of wire
   * - final report and GDS
     - 04:06
     - 
   * - first ECO round
     - 05:39
     - from the sign-off extraction: setup -0.099 ns and hold -0.740 ns before repair, +0.032 ns and +0.051 ns after it with the changed nets estimated
   * - second ECO round
     - 06:51
     - from the sign-off extraction of the first round's layout: setup +0.019 ns and hold +0.011 ns before repair, +0.058 and +0.052 ns after it with the changed nets estimated
   * - mend step
     - stopped at landing, in its final report after routing (0 violations after 179 and 9, no antenna violation), so it runs again
     - mend list: ``clkbuf_leaf_49_core_tap_9_net`` (0.200 ns of clock slew at typical) and ``clkbuf_leaf_40_core_tap_10_net`` (0.155 ns) to ``sg13g2_buf_8``, ``core_leaf_lane2_0`` (registers at up to 2.667 ns at slow) to ``sg13g2_buf_8``, no hold finding at fast in either mode
   * - mend step again, next session
     - 09:13
     - the same list, routed with 0 violations
   * - views
     - 09:26
     - LEF differs from release 1.3's only in its obstruction rectangle (x from 10.08 to 4469.28 um, was 9.455 to 4469.425); pins and pin order unchanged
   * - first sign-off (``make signoff``)
     - 10:43
     - SIGNOFF FAIL: setup -0.033 ns at slow in ``func``; ``[frozen]`` clock tree (below). Every other check passed
   * - mend step with the setup session
     - 11:46
     - 12 cells: the three clock buffers above and nine cells of the energy detector's trigger paths (``mend_list.txt``, ``mend_find.txt``); setup at slow on the second round's extraction from -0.035 ns to +0.236 ns with the nine sizes applied, no hold finding at fast in either mode with all twelve applied; 22 nets routed again, 0 violations after 9, no antenna violation, 11 non-default-rule nets mended in one round
   * - views
     - 12:08
     - LEF as at 09:26; the Liberty files are committed in ``views/``
   * - sign-off, run signoff-16
     - 15:04
     - SIGNOFF PASS, 31 checks; own checks all pass but the listed ``clock_trees_slow`` (runs/signoff-16.rst)

Clock trees on the routed database
----------------------------------

``scripts/report_clock_trees.tcl`` on ``base/6_final.odb`` with the first round's sign-off extraction (``eco-16/clock_trees_base_slow.txt`` and ``_fast.txt``)::

   core   core_clk   11536   2568      1.407      2.719    1.312  2.7  0.6  FAIL
          registers alone: 11524 sinks at 2.209 to 2.719 ns, skew 0.510 ns
          SRAM clock pins: 12 sinks at 1.407 to 2.065 ns, early by design for the read path

The latest registers are lane 2's core-side registers on the five leaves ``core_leaf_lane2_0`` to ``_4`` (``sg13g2_buf_4``) under ``core_tap_lane2``, at 2.666 to 2.719 ns, so the insertion limit of 2.7 ns is missed by 0.019 ns. On eco-14 the same registers arrived at 2.629 ns. The ECO rounds do not touch the tree, and the mend step as it stood sizes clock buffers only for slew at typical, which these leaves meet (0.120 ns at slow). In an OpenSTA session on the same database and extraction, ``sg13g2_buf_8`` on ``core_leaf_lane2_0`` alone gave 2.691 ns, and on all five 2.662 ns. The mend step therefore gained a session at slow that sizes up every clock buffer whose register clock pins arrive after 2.65 ns (``flow/eco_mend_find.tcl``, Floorplan, Timing repair). Its finder, run on this database, lists exactly the five leaves. On the second round's layout the latest registers arrived at up to 2.667 ns, and the mend step's session listed ``core_leaf_lane2_0`` alone. The effect of its earlier clock on hold and setup at the deskew unit has not been timed, since the sign-off has not run.

The skew over every sink, 1.312 ns at slow and 0.535 ns at fast, misses 0.6 ns at slow because the SRAM clock pins are early by design. This is listed in the README.

First sign-off
--------------

``make signoff`` on the layout of the mend step as it stood before its setup session, 09:26 to 10:43, with the own checks beside it (``eco-16/first_signoff/signoff.txt``)::

   SIGNOFF FAIL brx (not signed off): 29 passed; failed: frozen, slack; not applicable: levels, faults, record
   own checks: 1 failed (clock_trees_slow, the listed miss of the core tree's skew over every sink)

- ``slack``: setup at slow in ``func`` -0.033 ns, 8 of 25,362 endpoints, 0.167 ns in all, every one from ``u_edet/in_energy`` to ``u_edet/u_trigger.kept`` (``eco-16/first_signoff/func_slow_1p08V_125C_setup.txt``). The path runs through an ``sg13g2_sdfrbpq_1`` driving 177 fF, an ``sg13g2_inv_1`` driving 65 fF, an ``sg13g2_nand4_1`` driving 85 fF (1.46 ns) and an ``sg13g2_nand2_1`` driving 72 fF (1.06 ns). The second round had put the layout at +0.058 ns on its own estimate of the nets that it changed; which change moved these paths was not traced. Every other slack item passed: hold +0.052 ns at fast in both modes, +0.115 ns at slow, +0.095 ns at typical; setup +2.051 ns at typical, +2.835 ns at fast, and in ``shift`` +16.992 ns at slow. So the earlier clock of lane 2's first leaf left deskew setup and hold met.
- ``frozen``, ``clock_tree``: the first ECO round's capacitance repair (``flow/eco.tcl``) had put ``eco_heavy_035753``, an ``sg13g2_buf_8``, behind the placement buffer ``place32717`` (``sg13g2_buf_1``), which drives ``scan_clk`` to the clock muxes of lanes 2 and 3 and was over its capacitance limit. The check counts the buffer and both muxes as changes of the clock tree. ``[frozen]`` ``except`` now names them, with the reason.
- The own checks: every one passed but ``clock_trees_slow``, which fails on the listed miss: 1.249 ns over every sink at slow (1.390 to 2.639 ns), 0.453 ns over the registers alone, insertion 2.639 ns; lane trees at most 1.428 ns and 0.285 ns.
- Other figures of that run: 54.117 mW on the workload, DRC and LVS clean, 0 antenna violations.

The mend step then gained a session at slow that sizes up cells on every path under 0.05 ns of setup (Floorplan, Timing repair; Design review, F8).

Pictures
--------

``eco-16/base_layout_small.jpg`` and ``base_placement_small.jpg`` are the flow's own pictures of the routed database before the ECO rounds (``reports/.../base/final_all`` and ``final_placement``), scaled down. ``eco-16/layout.jpg`` and ``layout_small.jpg`` are the flow's picture of the final layout, after the mend step with its setup session (``reports/.../eco_mend/final_all``).

Not run
-------

``--release`` has not run on this layout. 
