signoff-18: make signoff with the SRAM clock chains
===================================================

``make signoff`` in the project's checkout at ``9d3aa61``, on the build folder of run pad-1, whose stages through the second ECO round had been rebuilt from an empty folder with eco-16's stage inputs. It ran the mend step (13:05 to 14:00), with the chains of run pad-1, the views (to 14:16) and the sign-off with the own checks beside it (to 15:04), at the flow's pinned thread counts. From 14:54 the sign-off ran at nice 19 beside the next mend step; its result lines are in ``signoff-18/signoff.txt``.

Result
------

::

   SIGNOFF FAIL brx (not signed off): 29 passed; failed: slack, rebuilt; not applicable: levels, faults, record
   own checks: all passed

- ``slack`` fails on hold, at every corner in both modes, at SRAM inputs alone: -0.094 ns at slow, -0.044 ns at typical and -0.052 ns at fast, the same in ``func`` and ``shift``. The worst path (``signoff-18/hold_func_slow_worst.txt``) runs from ``u_edet/in_sample[19]`` to ``A_DIN[19]`` of ``u_edet/u_snapshot_b``, whose clock pin now arrives at 2.421 ns at slow behind a chain of nine buffers, against the macro's hold time of 0.743 ns at slow. Counted over the SRAM inputs in ``func`` (``signoff-18/query_sram.tcl``, ``sram_hold_routed.txt``), 13 pins are under 0 ns at slow, 14 at typical and 49 at fast.
- ``rebuilt`` fails because the committed views are eco-16's, and this layout's Liberty differs.
- ``frozen`` passes with ``[frozen]`` ``except`` naming the chains and the nine macros; its note: 82 changes allowed in the clock tree. The check also passed alone on this layout, from 14:06, with its own ``--out``.
- Setup: +0.234 ns at slow, +2.066 ns at typical, +2.844 ns at fast in ``func``; +17.021 ns at slow in ``shift``. Clock pin slew 140.6 ps at typical. Power 54.37 mW on the workload, clock network 16.81 mW. Drop 0.051%. DRC 0, LVS clean, ``rtl`` and ``equiv`` pass. Utilization 59.06%.

Own checks
----------

Every one passed, ``clock_trees_slow`` among them (``signoff-18/clock_trees_slow.txt``, ``clock_trees_fast.txt``):

.. list-table::
   :header-rows: 1

   * - Tree, corner
     - Every sink
     - Registers alone
     - SRAM clock pins
   * - core, slow
     - 2.186 to 2.642 ns, skew 0.456 ns (limit 0.6), insertion 2.642 ns (limit 2.7)
     - 2.186 to 2.642 ns
     - 2.382 to 2.534 ns
   * - core, fast
     - 0.910 to 1.087 ns, skew 0.177 ns
     - 0.910 to 1.087 ns
     - 1.001 to 1.066 ns

The lane trees are as in signoff-17: largest insertion 1.428 ns and skew 0.285 ns at slow.

Why hold failed
---------------

The mend step timed hold at fast alone, with a margin of 0.01 ns, and 195 SRAM inputs got 210 delay cells there. Two things were left out:

- The SRAM's hold time at slow is large (0.743 ns on the worst path). While the SRAM clock pins ran 0.8 ns ahead of the registers, that did not matter; with the pins among the registers, the slow corner binds too, and typical as well.
- The finding sessions apply the chains without wires on their new nets. Routed, the chains took the SRAM clock pins later than the sessions' estimate: by 0.062 to 0.166 ns at slow, 0.035 to 0.093 ns at typical and 0.020 to 0.051 ns at fast (``signoff-18/sram_clock_estimate_routed.txt``, the estimate taken on the second round's layout with the mend list's sizes and chains, the routed figure on this layout's sign-off extraction). That is more than the margin of 0.01 ns at every corner.

The delay cells of this layout took 0.546 to 0.726 ns at slow, 0.344 to 0.442 ns at typical and 0.235 to 0.289 ns at fast (``sram_hold_routed.txt``).

What changed after it
---------------------

Commit ``c2f9cc5``: the mend step runs its hold session at slow, typical and fast in both modes, and at an SRAM input it takes a margin of 0.20, 0.12 and 0.07 ns, which covers the chains' wires as measured here; registers keep 0.01 ns. A pin gets two cells where it lies further under the margin than the shortest delay of one cell at that corner. On the second round's layout the six sessions name 293 pins, 23 of them for two cells, 316 cells in all (224 pins at slow, 242 at typical, 293 at fast). Run signoff-19 is the ``make signoff`` that follows.
