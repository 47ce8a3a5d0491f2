signoff-13: make signoff from a clean checkout of 8b68847 (route-8, eco-12, eco-13)
====================================================================================

``git clone`` at commit ``8b68847``, the sized clock tree of ``6bac3ae`` with the documents and records after it, in ``/work/s14`` beside the project's place, ``build`` a link to an empty folder, then ``make views`` in one piece, started at 22:23 on a machine of 15 cores and 47 GB. Beside it ran rebuild-3 (a second clean checkout of the same commit at a path five characters longer, ``make views``) and, from 22:25 to 22:56, a CI run (``sh .ci/run`` with an empty HOME in a third clone: CI PASS). Both builds ran at the flow's pinned thread counts, so the machine carried about 24 routing threads on 15 cores.

Commit ``2d8a6aa`` then committed the Liberty views of this layout (LEF and pin order were unchanged), and ``make signoff`` at that commit in the same checkout found every stage up to date and ran the sign-off with ``--record`` and the own checks, from 01:27 to 01:51.

.. list-table:: Stages (stamp times)
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 1.4
     - 86,032 cells without buffers and ties, 93,069 in all, as in signoff-12
   * - floorplan, placement and tree stage
     - 9
     - tree stage: core tree 2.253 to 2.566 ns at slow with Metal4 clock wires, as tree-7; ``4_cts.odb`` equal to rebuild-3's
   * - global routing, 12 threads
     - 7
     - no overflow; setup -0.241 ns before repair and +0.005 ns after, hold +0.031 ns (flow estimates)
   * - detailed routing (route-8), 12 threads
     - 48
     - 750,592 vias, 5,341,909 um of wire, 0 violations
   * - final report and GDS
     - 5
     - 
   * - first ECO round (eco-12)
     - 52
     - setup -0.534 ns and hold -0.167 ns before repair, +0.097 ns and +0.050 ns after (round's estimates); 1,187 cells new, resized or moved, none removed
   * - second ECO round (eco-13), from eco-12's extraction
     - 46
     - setup -0.075 ns and hold -0.013 ns before repair, +0.078 ns and +0.050 ns after; 48 cells new, resized or moved; 752,587 vias, 5,366,844 um of wire
   * - views
     - 13
     - every view built and read back
   * - sign-off run and own checks
     - 24
     - below

Clock trees through the stages
------------------------------

``scripts/report_clock_trees.tcl`` on each stage's database, with the sign-off extraction of that database (the tree stage with Metal4 clock wires and placement parasitics):

.. list-table:: Core tree, earliest / latest / skew (ns)
   :header-rows: 1

   * - Stage
     - Slow
     - Fast
   * - tree stage (tree-7 and this run)
     - 2.253 / 2.566 / 0.313
     - 1.011 / 1.145 / 0.135
   * - route-8, extracted
     - 2.130 / 2.657 / 0.527
     - 0.890 / 1.081 / 0.192
   * - eco-12, extracted
     - 2.130 / 2.630 / 0.500
     - 0.886 / 1.079 / 0.193
   * - eco-13, extracted (own check)
     - 2.135 / 2.629 / 0.493
     - 0.891 / 1.084 / 0.193

The latest registers after routing are the 37 ``core_clk`` registers of lane 2's band, at 2.618 to 2.657 ns in route-8: the padding chain in front of ``core_tap_lane2`` stands outside lane 2's region, 210 um from the tap, and its last ``sg13g2_buf_2`` drives that wire (design review, C5). Routing took 0.123 ns off the earliest register and added 0.091 ns to the latest. The lane trees read at most 1.332 ns and 0.231 ns at slow and 0.563 ns and 0.091 ns at fast on eco-13.

Result
------

::

   SIGNOFF FAIL brx (not signed off): 29 passed; failed: slack, clocks; not applicable: levels, faults, record
   own checks: all passed

``make signoff`` exited non-zero. The two failing checks (``signoff-13/make_signoff.log``):

- slack: hold at fast in both modes, -0.0129 ns at ``u_demod/u_vit/u_path_memory.g_256x64.u_macro/A_DIN[52]``, from ``u_acs/decisions[52]``, one endpoint. The path memory's clock arrives early by design (0.69 ns at fast against 0.83 ns at the register), and the macro asks 0.33 ns of hold. The second ECO round read this endpoint at -0.013 ns before repair, reported every hold endpoint at +0.050 ns or more after it, and added its five hold cells elsewhere (``A_DIN[25]`` among them); the net of ``A_DIN[52]`` is the same before and after the round. Why the round's timing took the endpoint as repaired was not found (design review, C7).
- clocks: clock slew at typical, 202.1 ps against 150 ps at ``scan_lockup_6_4/GATE_N``, 16 of 12,416 pins over, in both modes. The pins hang on two leaf buffers of ``core_tap_9`` (``clkbuf_leaf_42_core_tap_9_net``, ``clkbuf_leaf_37_core_tap_9_net``, ``sg13g2_buf_4``) at y = 329 um, whose clusters hold a scan lockup latch at y = 113 to 117 um, about 210 um away. The ECO rounds time only the slow and fast corners, where the cells' own slew limits are far above 150 ps (design review, C6).

Every other check passed, among them frozen, electrical, power, IR, DRC, LVS, routing, equivalence, rtl, bench, coverage, mutants, gate simulation, the lock and the goals: ``clock_power_mw`` 16.91 mW against at most 19.0 mW. Setup passes with +0.061 ns at slow in ``func`` (deskew queue, ``g_queue[2].count[1]`` to ``g_queue[2].first[2]``), against +0.008 ns in release 1.2 (``g_queue[1].count[0]`` to ``g_queue[2].first[0]``). On the worst path the capture clock comes 0.323 ns before the launch clock, against 0.246 ns on eco-11's, but clock reconvergence pessimism gives back 0.130 ns against 0.070 ns, since launch and capture share more of the new tree, and the data path takes 7.474 ns against 7.531 ns; hold passes at slow (+0.033 ns) and typical (+0.012 ns).

.. list-table:: Figures of eco-13, with eco-11 (release 1.2, signoff-12) beside them
   :header-rows: 1

   * - Item
     - eco-13
     - eco-11
   * - core tree at slow, earliest / latest / skew, extracted (own check)
     - 2.135 / 2.629 / 0.493 ns, pass
     - 2.287 / 2.642 / 0.355 ns
   * - core tree at fast
     - 0.891 / 1.084 / 0.193 ns
     - 1.006 / 1.181 / 0.175 ns
   * - SRAM clock pins at slow and fast
     - 1.444 to 1.866 ns, 0.616 to 0.788 ns
     - 1.412 to 1.885 ns, 0.61 to 0.81 ns
   * - lane trees at slow, at most
     - 1.332 ns and 0.231 ns
     - 1.699 ns and 0.345 ns
   * - setup in ``func`` at slow, typical, fast
     - +0.061, +2.273, +2.972 ns
     - +0.008, +1.691, +2.507 ns
   * - setup in ``shift`` at slow
     - +17.324 ns
     - +17.266 ns
   * - hold at fast, slow, typical (``func``)
     - -0.013 (fail), +0.033, +0.012 ns
     - +0.047, +0.085, +0.088 ns
   * - clock slew at typical
     - 202.1 ps on 16 pins (fail)
     - pass
   * - power on the workload, typical
     - 54.31 mW, clock network 16.91 mW
     - 75.70 mW, clock network 38.02 mW
   * - clock cells (``scripts/clock_power.py``)
     - 3,112 cells, 58,846 um2
     - 3,803 cells, 146,330 um2
   * - wire, vias
     - 5,366,844 um, 752,587
     - 5,394,860 um, 756,094
   * - cell area, utilization of the core
     - 1.659 mm2, 58.8%
     - 1.746 mm2, 60.8%
   * - Gray buses, spread at the synchronizer and slowest bit
     - at most 0.660 ns and 1.211 ns at slow, 0.269 ns and 0.488 ns at fast
     - 0.578 ns and 1.748 ns, 0.238 ns and 0.720 ns
   * - floorplan, scan shift, four-state run, deskew latency
     - pass
     - pass

``power-2/clock_power.txt`` (record power-2) splits the power check's clock figure by tree, level and master (``scripts/clock_power.py``; its total equals the check's 16.910 mW). The own checks' outputs are in ``eco-13/``, with the worst path of each mode and corner (``eco-13/paths/``) and the layout picture.

The commit that follows adds the mend step that takes both misses on (signoff-14).

.. image:: eco-13/layout.jpg
