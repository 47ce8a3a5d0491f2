signoff-12: make signoff from a clean checkout of 8ac42ac (eco-10, eco-11)
===========================================================================

``git clone`` at commit ``8ac42ac``, ``build`` a link to an empty folder, then ``make signoff`` in one piece, started at 14:21 on a machine of 15 cores and 47 GB. Beside it ran rebuild-2 (a second clean checkout of the same commit, ``make final`` and then ``make eco``), the probes of repeat-1 until 14:50, and a CI run from 15:21 to 16:00, so the machine carried up to 48 threads until 14:50 and about 24 after. From 15:05 rebuild-2 ran at nice 10.

Commit ``8ac42ac`` sorts the SRAM read-register groups by name (repeat-1) and lets both ECO rounds trim the core tree. The run stopped as designed after the views, at 17:41, because the second round picked a buffer that ``[frozen]`` ``except`` did not name (``signoff-12/trim_check_first.txt``)::

   trim check: FAIL, [frozen] except in signoff/brx.toml does not name the picks
   trim check: picked or moved but not excepted: delaybuf_63_core_clk

Commit ``c48735a`` then added that buffer to ``except`` and committed this layout's Liberty views, which differed from eco-9's (LEF and pin order were equal). Nothing else changed that a stage reads, so ``make signoff`` at that commit in the same checkout found every stage up to date and ran the trim check, the group tables, the sign-off with ``--record`` and the own checks, from 17:42 to 18:18.

.. list-table:: Stages (stamp times)
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis to the tree stage
     - 22
     - byte for byte equal to rebuild-2's; detailed placement 286,998.7 um of displacement
   * - global routing, 12 threads
     - 11
     - 
   * - detailed routing with antenna and lane diode rounds, 12 threads
     - 63
     - 756,094 vias, 5,372,084 um of wire, 0 violations
   * - final report and GDS
     - 8
     - 
   * - first ECO round (eco-10): extraction, trim, repair and routing
     - 45
     - six delay buffers taken out; setup -0.465 ns and hold -0.272 ns before repair, +0.077 ns and +0.051 ns after; 1,233 cells new, resized or moved and 6 removed
   * - second ECO round (eco-11), from eco-10's extraction
     - 36
     - ``delaybuf_63_core_clk`` taken out; setup -0.006 ns before the trim and -0.098 ns after it, +0.055 ns after repair, hold +0.038 and +0.051 ns; 39 cells new, resized or moved and 1 removed
   * - views
     - 14
     - every view built and read back
   * - trim check, group tables, sign-off run and own checks
     - 36
     - below

The trim steps
--------------

The first round's table (``signoff-12/eco_1_trim.txt``) picks the six buffers of signoff-10, with the groups at 2.797, 2.745, 2.699, 2.670, 2.662 and 2.659 ns. The next group, ``delaybuf_70_core_clk``, ends at 2.649 ns. These are the buffers and nearly the figures of the clean build of ``7775cc3``, which takes the same placement and routing (756,094 vias). The second round's table (``signoff-12/eco_trim.txt``) finds ``delaybuf_64``'s 297 registers still at 2.694 ns under the next buffer up, ``delaybuf_63_core_clk``, and picks it. Every other group lies at 2.642 ns or less.

``scripts/trim_moves.py`` compares the groups that kept their registers (``signoff-12/trim_moves_rounds.txt`` and ``trim_moves.txt``):

.. list-table:: Rise of the latest register of each untrimmed group, slow, extracted
   :header-rows: 1

   * - From
     - To
     - Groups
     - Largest rise
     - Latest group after
   * - first round's input (route)
     - second round's input (eco-10)
     - 45
     - +0.009 ns
     - 2.642 ns
   * - first round's input
     - signed-off layout (eco-11)
     - 45
     - +0.008 ns
     - 2.642 ns
   * - second round's input
     - signed-off layout
     - 50
     - +0.001 ns
     - 2.642 ns

Result
------

::

   SIGNOFF PASS brx: 30 passed; not applicable: lock, levels, faults, record
   own checks: all passed

The lock was not applicable because the checkout lay outside the project's place. release-2 ran the same sign-off with the lock on this layout.

.. list-table:: Figures of eco-11, with eco-9 (release 1.1, signoff-10) beside them
   :header-rows: 1

   * - Item
     - eco-11
     - eco-9
   * - core tree at slow, earliest / latest / skew, extracted (own check)
     - 2.287 / 2.642 / 0.355 ns, pass
     - 2.276 / 2.673 / 0.397 ns
   * - core tree at fast
     - 1.006 / 1.181 / 0.175 ns
     - 1.002 / 1.197 / 0.195 ns
   * - lane trees at slow, at most
     - 1.699 ns and 0.345 ns
     - 1.682 ns and 0.350 ns
   * - setup in ``func`` at slow, typical, fast
     - +0.008, +1.691, +2.507 ns
     - +0.084, +1.699, +2.512 ns
   * - setup in ``shift`` at slow
     - +17.266 ns
     - +17.290 ns
   * - hold, worst (fast, both modes)
     - +0.047 ns
     - +0.047 ns
   * - hold in ``func`` at slow and typical
     - +0.085 and +0.088 ns
     - +0.146 and +0.120 ns
   * - power (workload, typical)
     - 75.70 mW
     - 75.70 mW
   * - wire
     - 5,394,860 um
     - 5,394,640 um
   * - Gray buses, spread at the synchronizer and slowest bit
     - at most 0.578 ns and 1.748 ns at slow, 0.238 ns and 0.720 ns at fast
     - 0.612 ns and 1.772 ns, 0.248 ns and 0.727 ns
   * - utilization, floorplan, scan shift, four-state run, deskew latency
     - pass: 60.8% of the core, every lane cell in its region, eight chains, no unknown control output after reset, at most 10 cycles
     - the same
   * - bench, coverage, mutants, gate simulation
     - pass with the twelve runs of ``sweep_plus_4`` and ``sweep_minus_4`` (bench 85 s)
     - pass with the earlier twelve runs

Worst setup at slow is again in the deskew queue, ``u_deskew/g_queue[1].count[0]`` to ``g_queue[2].first[0]``, at +0.008 ns (``eco-11/paths/``). The setup margin at slow is 0.076 ns smaller than eco-9's. The second round's trim, which moves 297 registers' clock 0.1 ns earlier, left -0.098 ns that repair brought back to +0.055 ns in the flow's estimate, and sign-off reads +0.008 ns. The core tree's insertion holds with 0.058 ns to spare.

.. image:: eco-11/layout.jpg
