eco-16: full flow on the RTL with release 1.4's reject rule and the mends F1 to F4
===================================================================================

``make views`` in the project's own checkout from 01:54, with ``build`` a link to an empty folder, at commit ``d95e967`` and the commits after it that touch no stage input until ``e47e3cb``. The stages ran at the flow's pinned thread counts (4, and 12 for routing and after) beside the unit testbenches, model runs model-1 and model-2, a coverage run and the model tests. The RTL is release 1.3's with the reject rule of the Specification (False acquisitions) and the mends of Design review F1 to F4; the floorplan, constraints and flow are release 1.3's.

The stages up to the mend step ran in this session. The mend step ran with its new session at slow (below), after the make that had started the run was stopped at the end of the second round and started again, so that it read the changed Makefile. The views and the sign-off did not run, so this layout is not signed off.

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

Clock trees on the routed database
----------------------------------

``scripts/report_clock_trees.tcl`` on ``base/6_final.odb`` with the first round's sign-off extraction (``eco-16/clock_trees_base_slow.txt`` and ``_fast.txt``)::

   core   core_clk   11536   2568      1.407      2.719    1.312  2.7  0.6  FAIL
          registers alone: 11524 sinks at 2.209 to 2.719 ns, skew 0.510 ns
          SRAM clock pins: 12 sinks at 1.407 to 2.065 ns, early by design for the read path

The latest registers are lane 2's core-side registers on the five leaves ``core_leaf_lane2_0`` to ``_4`` (``sg13g2_buf_4``) under ``core_tap_lane2``, at 2.666 to 2.719 ns, so the insertion limit of 2.7 ns is missed by 0.019 ns. On eco-14 the same registers arrived at 2.629 ns. The ECO rounds do not touch the tree, and the mend step as it stood sizes clock buffers only for slew at typical, which these leaves meet (0.120 ns at slow). In an OpenSTA session on the same database and extraction, ``sg13g2_buf_8`` on ``core_leaf_lane2_0`` alone gave 2.691 ns, and on all five 2.662 ns. The mend step therefore gained a session at slow that sizes up every clock buffer whose register clock pins arrive after 2.65 ns (``flow/eco_mend_find.tcl``, Floorplan, Timing repair). Its finder, run on this database, lists exactly the five leaves. On the second round's layout the latest registers arrived at up to 2.667 ns, and the mend step's session listed ``core_leaf_lane2_0`` alone. The effect of its earlier clock on hold and setup at the deskew unit has not been timed, since the sign-off has not run.

The skew over every sink, 1.312 ns at slow and 0.535 ns at fast, misses 0.6 ns at slow because the SRAM clock pins are early by design. This is listed in the README.

Pictures
--------

``eco-16/base_layout_small.jpg`` and ``base_placement_small.jpg`` are the flow's own pictures of the routed database before the ECO rounds (``reports/.../base/final_all`` and ``final_placement``), scaled down.

Not run
-------

The mend step, the views and every sign-off check of the layout. The floorplan, Gray bus, utilization, scan shift, four-state and deskew latency own checks were not run on this layout's final database; the floorplan check passed on ``3_place.odb`` and ``4_cts.odb`` (run by the check's bad-input test).
