signoff-14: the mend step and make signoff in signoff-13's checkout (eco-14)
==============================================================================

Commits ``489bdc7`` to ``dfa5546`` add the mend step after the two ECO rounds (``make mend``, Floorplan, Timing repair; design review, C6 and C7). ``git pull`` brought them into signoff-13's checkout, whose stages up to the second ECO round kept their keys, and ``make views`` ran the mend step and the views on signoff-13's eco-13; rebuild-3 did the same beside it. Commit ``7c69d2d`` committed the Liberty views of the mended layout, eco-14 (LEF and pin order unchanged), and ``make signoff`` at that commit ran the sign-off with ``--record`` and the own checks (from 03:46 to 04:15).

Three tries of the step on eco-13 failed before this one. With the delay cell inserted at the SRAM pin, detailed routing kept 20 Metal2 markers around it after 16 iterations and was stopped; inserted beside the net's driver, the router found no access to its input (DRT-0073); inserted 6 um off the macro's edge, as the ECO round's SRAM input buffers stand, the placement check after fill found it off the site grid (DPL-0033). The cause of all three: ``insert_buffer`` appends a number to the name that it is given, so the step's list of cells to place missed the delay cell, which was locked where it was inserted. Commit ``7dc0a92`` places every cell that the step adds, and the fourth try, with the cell 6 um off the macro's edge, routed clean.

.. list-table:: Mend step on eco-13
   :header-rows: 1

   * - Part
     - Result
   * - sign-off extraction of eco-13, then one session a corner and mode
     - typical, ``func``: four leaf buffers at 0.146 to 0.202 ns (``clkbuf_leaf_42_core_tap_9_net``, ``clkbuf_leaf_37_core_tap_9_net``, ``clkbuf_leaf_49_core_tap_10_net``, ``clkbuf_leaf_49_core_tap_9_net``); fast, ``func`` and ``shift``: ``A_DIN[52]`` of the path memory at -0.0129 ns, the only pin under 0.01 ns
   * - edits
     - the four leaves from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` in place; ``mend_hold_0`` (``sg13g2_dlygate4sd3_1``) in front of ``A_DIN[52]``; 9 nets routed again
   * - detailed routing
     - 898 markers in the first iteration (Metal1 spacing, cleared by the fourth), 0 after the fifth; the router left 11 trunk and split nets in pieces, which the step routed again whole (``flow/eco_ndr.tcl``)
   * - result
     - eco-14: 0 violations after routing, no net with a non-default rule in pieces; the mend step's own finder on eco-14's sign-off extraction names nothing (clock pins at most 0.125 ns at typical, no hold pin under 0.01 ns at fast in ``func``)

Result
------

::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record
   own checks: all passed (gray buses, clock trees, utilization, floorplan, scan shift, four-state run, deskew latency)

The mend step cleared both misses of signoff-13, and every check passes, the lock, rebuilt, frozen, DRC, LVS, power and the goal on ``clock_power_mw`` (16.93 mW, at most 19.0) among them; the bench took 96 s. Hold at fast is +0.048 ns in ``func`` and ``shift`` (signoff-13: -0.013 ns), and the clocks check passes at every corner, with the worst clock pin at 0.125 ns at typical (signoff-13: 0.202 ns). Frozen passes with the four resized leaf buffers under ``except``.

.. list-table:: Figures of eco-14, with eco-13 (signoff-13) beside them
   :header-rows: 1

   * - Item
     - eco-14
     - eco-13
   * - setup in ``func`` at slow, typical, fast
     - +0.061, +2.274, +2.972 ns
     - +0.061, +2.273, +2.972 ns
   * - setup in ``shift`` at slow
     - +17.269 ns
     - +17.324 ns
   * - hold at fast, slow, typical (``func``)
     - +0.048, +0.087, +0.076 ns
     - -0.013, +0.033, +0.012 ns
   * - worst clock pin slew at typical
     - 0.125 ns, pass
     - 0.202 ns, fail
   * - core tree at slow and fast, earliest / latest / skew (own check)
     - 2.135 / 2.629 / 0.494 ns; 0.891 / 1.064 / 0.173 ns
     - 2.135 / 2.629 / 0.493 ns; 0.891 / 1.084 / 0.193 ns
   * - lane trees at slow, at most
     - 1.332 ns and 0.231 ns
     - 1.332 ns and 0.231 ns
   * - power on the workload, typical; clock network
     - 54.34 mW; 16.93 mW
     - 54.31 mW; 16.91 mW
   * - Gray buses, spread and slowest bit
     - at most 0.660 ns and 1.211 ns at slow, 0.269 ns and 0.488 ns at fast
     - at most 0.660 ns and 1.211 ns at slow, 0.269 ns and 0.488 ns at fast
   * - IR drop
     - 0.044% VDD, 0.054% VSS
     - 0.050% VDD, 0.054% VSS
   * - utilization of the core
     - 58.8%
     - 58.8%

The worst paths of each mode and corner are in ``eco-14/paths/``, the own checks' outputs in ``eco-14/``, the mend step's list in ``signoff-14/mend_list.txt`` and the clock network by tree, level and cell in ``signoff-14/clock_power.txt``.

rebuild-3 was stopped in the mend step at 03:12, so that signoff-14 had the cores to itself, and did not build eco-14. The second checkout's equality thus covers the stages through the second ECO round, not the mend step, and ``signoff run --release`` was not run on eco-14 in this session.

.. image:: eco-14/layout.jpg
