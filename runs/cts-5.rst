cts-5: third core tree attempt, gate copies on the trunk, tree stage only
=========================================================================

A tree stage (``do-cts`` on 3 threads) on route-6's placed database, with one change to ``flow/core_tree.tcl`` that is not in the flow. Commit ``0c15609`` otherwise. Figures are from ``scripts/report_clock_trees.tcl`` at slow with placement parasitics, as for route-5's tree stage.

Reading of the tree that the flow builds
----------------------------------------

A probe of route-6's tree-stage database (the same tree as route-5's: 2.710 / 3.058 / 0.348 ns at slow) walked the clock path of every ``core_clk`` register back to the mux and counted the builder's latency-balancing buffers (``delaybuf_*``) on it. The builder put 173 of them on the core tree, and every register passes at least 4 (1,087 registers 4, 7,548 registers 5, 2,000 registers 6, the rest 7 to 14). Only the SRAM branches, which join after the builder, pass fewer. Each buffer adds about 0.10 ns at slow, so the builder pads every ungated register by 0.4 to 0.5 ns to the depth of the gated branches: a gate copy hangs below the tap and two of the builder's levels, and the builder grows up to three more levels below the gate. The lane band taps, whose own branch is short in stages, carry 10 to 14 of these buffers.

Change
------

A gate copy whose registers lie under a trunk tap is driven from the trunk node that drives that tap, instead of from the tap. A gate and the builder's levels under it are then as deep as a tap and the builder's levels under it, so the builder should need few delay buffers. The lane band taps are left as they are::

   proc ::core_tree_gate_source {tap_net} {
     set tap [[$tap_net getFirstOutput] getInst]
     if {![string match core_tap_* [$tap getName]] || [string match core_tap_lane* [$tap getName]]} {
       return $tap_net
     }
     return [[$tap findITerm A] getNet]
   }
   ...
       [$copy findITerm CLK] connect [::core_tree_gate_source $destination]

Result
------

.. list-table:: Core tree at the tree stage, slow, placement parasitics
   :header-rows: 1

   * -
     - route-6 (flow)
     - cts-5
   * - earliest / latest / skew (ns)
     - 2.710 / 3.058 / 0.348
     - 2.261 / 2.886 / 0.625
   * - builder's delay buffers (core tree, all trees)
     - 173, 197
     - 75, 99
   * - registers passing no delay buffer
     - 0
     - 2,159
   * - setup endpoints repaired, hold buffers
     - 234, 6
     - 293, 25

Insertion fell by 0.172 ns, but skew rose to 0.625 ns, over the 0.6 ns limit, where route-5's tree stage had 0.348 ns and its extraction 0.524 ns. The latest registers now lie behind a copy of the demodulator's context head gate (``u_demod/u_datapath.context_ring``, 2.886 ns), whose branch has the extra level that the flow's clock fanout split adds, and the earliest under ``core_tap_10`` (2.261 ns), which the builder no longer pads. The lane trees are unchanged.

Verdict: rejected at the tree stage for skew, and not taken further. It is the third attempt at the core tree's insertion (after the planned tree of cts-3 and route-5, and cts-4). It shows where the insertion comes from: the builder's padding to the gated branches, about 0.4 to 0.5 ns at slow. A tree that keeps the gate copies on the trunk would also need the ungated taps padded by the script to the gated depth, in place of the builder, before its skew could meet the limit.
