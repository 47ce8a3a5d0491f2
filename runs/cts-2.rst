cts-2: scan chains and clock trees on place-6
=============================================

As cts-1, on the placement of place-6. Figures are from ``scripts/report_clock_trees.tcl`` on ``4_cts.odb`` with placement parasitics (``cts-2/clock_trees_slow.txt`` and ``cts-2/clock_trees_fast.txt``), and the chains are listed in ``cts-2/scan_chains.txt``.

Scan stitching made eight chains of 1,552 or 1,553 flops with 36 lockup latches. Repair buffered the scan enable and the long hops with 2,394 buffers, and hold repair added 877 buffers. The flow's own timing after repair showed +0.031 ns of setup and hold slack.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
     - Limits (ns)
   * - core
     - 4.14
     - 1.47
     - 2.29
     - 0.93
     - 2.7 and 0.6
   * - lane 0 to 3
     - 1.38 to 2.04
     - 0.15 to 0.49
     - 0.62 to 0.99
     - 0.07 to 0.30
     - 2.7 and 0.5

The lane trees are tighter than in cts-1 because their cells are spread over the regions. The core tree misses its limits for the reasons given in cts-1. Its twelve SRAM clock pins arrive 0.5 to 1.3 ns ahead of the registers at the slow corner.

The Gray pointer buses meet their limits on this database (``cts-2/gray_buses_slow.txt`` and ``cts-2/gray_buses_fast.txt``). The largest spread is 0.24 ns and the slowest bit 0.52 ns at the slow corner (lane 0's and lane 3's read pointers), and 0.13 ns and 0.22 ns at the fast corner, against 1.0 ns and 4.0 ns. Each bus stays inside its lane region.

.. image:: cts-2/layout.jpg
