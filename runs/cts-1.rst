cts-1: scan chains and clock trees
==================================

The placed database of place-5's inputs was stitched into eight scan chains and given its clock trees with the flow's stock tree builder (sink clusters of 8, buffers every 300 um), then repaired for setup and hold at both corners with the constraints read again after the tree. Figures are from ``scripts/report_clock_trees.tcl`` on ``4_cts.odb`` with placement parasitics (``cts-1/clock_trees_slow.txt`` and ``cts-1/clock_trees_fast.txt``).

Scan stitching cut the 12,417 scan flops into eight chains of 1,552 or 1,553 flops (``scan_chains.txt`` beside the database) and put 40 lockup latches where a chain passes between the core tree and a lane tree. Repair then buffered the scan enable and the long hops (2,386 buffers on 180 nets), and hold repair added 856 buffers. Setup slack after repair was +0.036 ns and hold slack +0.030 ns in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
     - Limits (ns)
   * - core, buffers every 100 um
     - 4.98
     - 1.54
     - 2.65
     - 0.94
     - 2.7 and 0.6
   * - core, buffers every 300 um
     - 4.00
     - 1.33
     - 2.12
     - 0.76
     - 2.7 and 0.6
   * - lane 0 to 3
     - 1.53 to 2.05
     - 0.30 to 0.39
     - 0.69 to 0.97
     - 0.15 to 0.25
     - 2.7 and 0.5

The lane trees meet their limits. The core tree misses both of its limits. With buffers every 100 um the register tree was 20 levels deep. At 300 um it is 10 levels, but the tree builder still pads the register tree's root with twelve delay buffers (1.2 ns) to meet the arrival of the gated branches, whose clock gates hang on the separate tree that also carries the SRAM clocks. The gated branches for the Viterbi path metrics and the demodulator's phase ring hold 512 to 1,953 flops each, spread over up to 1.4 mm, and arrive at 3.1 to 3.6 ns. The two acquisition pipes' gated branches arrive earliest, from 2.66 ns, and set the skew. The SRAM clock pins arrive 0.4 to 1.2 ns ahead of the registers, which the read paths use.

A trial with ``-no_insertion_delay`` left the core tree at 3.52 ns and 1.65 ns and raised the lane trees' skew to between 0.76 and 1.29 ns, so it was not kept. ``-balance_levels`` changed nothing.

Not checked in this run: extracted timing, the shift-mode trees (``scan_clk`` reaches the same trees through the clock muxes) and routability.
