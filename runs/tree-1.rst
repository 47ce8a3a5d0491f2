tree-1 to tree-7: sizing the clock network at the tree stage
============================================================

Trials of the tree stage alone, each from release 1.2's placed database (``3_place.odb`` of signoff-12's build, the same placement for all), in clones of commit ``8dcfce2`` with the clock scripts changed as given, four at a time at 3 to 6 threads, beside power-1 and the first global routing of tree-5. Each tree was read with ``scripts/report_clock_trees.tcl`` at both corners and with ``scripts/clock_power_estimate.tcl`` (default activity, typical corner). The first trials were read with the kit's clock wire estimate (2.49 ohm/um), the later ones also with clock wires on Metal4 (``BRX_CLOCK_LAYER=Metal4``), which the tree stage itself uses. Release 1.2's tree, read both ways on its own tree-stage database, gives 2.710 to 3.058 ns and 2.395 to 2.785 ns at slow, and its routed layout gave 2.797 ns extracted before the ECO rounds, so the Metal4 reading is the one that tracks the routed tree.

.. list-table:: Core tree at the slow corner, and clock power estimate
   :header-rows: 1

   * - Run
     - Change
     - Kit estimate (ns)
     - Metal4 (ns)
     - Estimate (mW)
   * - release 1.2
     - ``sg13g2_buf_16`` only, latency balancing, dummy loads
     - 2.710 to 3.058
     - 2.395 to 2.785
     - 31.8
   * - tree-1
     - buffer list ``buf_2``, ``buf_4``, ``buf_8``, no dummy loads
     - 3.647 to 4.291
     - 
     - 18.8
   * - tree-2
     - list with ``buf_16``, ``buf_8`` roots, ``buf_4`` leaves
     - 2.719 to 3.240
     - 
     - 15.8
   * - tree-3
     - tree-2 with the gate copies on the node above their tap
     - 2.321 to 3.162
     - 
     - 15.0
   * - tree-4
     - tree-3 without latency balancing
     - 1.458 to 2.867
     - 
     - 14.5
   * - tree-5
     - tree-4 with one pass of padding to 0.40 ns
     - 2.161 to 2.905
     - 1.985 to 2.666
     - 14.7
   * - tree-6
     - padding to 0.30 ns (0.25 ns in a lane)
     - 2.259 to 2.903
     - 2.066 to 2.615
     - 14.8
   * - tree-7
     - padding by whole chains within the latest, two passes, ``buf_8`` tree buffers
     - 
     - 2.253 to 2.566
     - 14.4

In tree-1 the builder took the trunk's ``sg13g2_buf_16`` for foreign cells, because they were not in its list, and built trees on the trunk nets, with delay buffers between trunk levels. With ``sg13g2_buf_16`` back in the list (tree-2) it passed the trunk again, but its latency balancing padded every register tree to its own estimate of the gated branches, 0.18 ns later than release 1.2's tree. With the gate copies on the trunk node above their tap (tree-3) the gated branches became early, and the builder then put its delay buffers on the gate feeds, where some drove five loads; taking them down to ``sg13g2_buf_2`` in place took the latest register to 4.46 ns. ``-delay_buffer_derate 0`` changed nothing. ``-no_insertion_delay`` turned the balancing off (tree-4): the latest register fell to 2.867 ns, and the early ones were the lane band leaves (1.46 to 1.94 ns), gate copies with one to three registers in a column and the taps of small columns. With the gate copies at their tap and no balancing, gated registers reached 3.61 ns.

The padding step of ``flow/cts.tcl`` brought those branches up. Tree-5 and tree-6 still left them 0.2 ns short at Metal4, since the chains were sized by rounding and one pass, and the flow's own arrival differed from the report's. Tree-7 sizes each chain up and within the room under the latest register, and runs a second pass. It reads 2.253 to 2.566 ns (0.313 ns) at slow and 1.011 to 1.145 ns (0.135 ns) at fast, and the lane trees at most 1.384 ns and 0.210 ns (``tree-7/clock_trees_*.txt``). Its latest register passes 12 cells after the clock mux (``tree-7/paths.txt``).

Tree-5 was routed globally at 6 threads: no overflow, setup +0.025 ns and hold +0.030 ns after the stage's repair, against +0.023 ns and +0.031 ns for release 1.2, and its Metal4 reading after global routing (1.989 to 2.673 ns) was that of its tree stage within 0.007 ns.

.. list-table:: Clock cells at the tree stage (``tree-7/power_estimate.txt``)
   :header-rows: 1

   * - Tree
     - Cells
     - Area (um2)
     - ``buf_16``
   * - release 1.2
     - 3,806 with 803 dummy loads
     - 146,602
     - 2,877
   * - tree-7
     - 3,108
     - 58,801
     - 42

The estimate counts every clock as toggling each cycle, gated or not, so it ranks trees but is not the block's power. Power-2 gives the sign-off figure of the routed tree.
