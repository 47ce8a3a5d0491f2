cts-4: second core tree attempt, judged at the tree stage
=========================================================

Commit ``57a2b62``, with the change in ``cts-4/core_tree_attempt_2.diff`` applied to a copy of ``flow/core_tree.tcl``. The run took a copy of the placed database of route-5 (``3_place.odb``) through the flow's tree stage on 2 threads. Insertion and skew come from ``scripts/report_clock_trees.tcl`` with placement parasitics, one corner a session (``cts-4/trees_slow.txt``, ``cts-4/trees_fast.txt``).

Idea
----

In cts-3 the gated branches set the insertion: below a tap they took 1.17 to 1.20 ns (a level of the builder's tree, 0.25 ns; the gate copy, 0.26 to 0.29 ns; the gated tree, 0.65 ns). This attempt took the builder's level out of the gated path and shortened the gated trees:

- each clock gate copy serves at most 64 registers, so that its tree has two levels of eight;
- the copies of a column are clocked from a buffer of their own beside the column's tap, at the tap's stage, which the builder passes through.

Result
------

.. list-table:: Core tree, 11,540 sinks (earliest / latest / skew, ns)
   :header-rows: 1

   * - Tree
     - Slow
     - Fast
   * - cts-3 structure, as the flow builds it (route-5, tree stage)
     - 2.710 / 3.058 / 0.348
     - 1.323 / 1.602 / 0.278
   * - attempt 2 (cts-4)
     - 2.361 / 2.955 / 0.594
     - 1.192 / 1.544 / 0.352

The gate copies rose from 38 to 112, and the tree stage's hold repair from 6 to 194 buffers. The earliest registers came 0.35 ns earlier, and the latest only 0.10 ns, so the skew reached 0.594 ns, at the limit. The gated branches therefore no longer set the insertion; the latest registers lie elsewhere. That path was not read in this run.

Verdict
-------

Rejected. It misses the 2.7 ns insertion limit as cts-3 does, it raises the skew to the limit, and it adds 188 hold buffers. The flow keeps the cts-3 structure. This is the second of three attempts on the core tree's insertion.
