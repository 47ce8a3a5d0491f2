route-5: the third whole pass, with the frozen outline and the planned core tree
===============================================================================

``make final`` and ``make eco`` from an empty build folder at commit ``57a2b62``. Against route-4 the inputs changed in four places:

- ``flow/outline.tcl`` makes the die the frozen 4,479.36 um by 995.40 um (review table, L8);
- synthesis keeps ``brx_acq_rotator`` as a module, so that the four registers that the rtl check could not match stay (L4);
- the flow sources the planned core tree, ``flow/core_tree.tcl``, after scan stitching (L1);
- after detailed routing, diodes of lane nets are joined to their lane's group, put back beside their gate and routed again (L9).

The ECO round's changes (stronger drivers for SRAM inputs, L10, and the same diode step) are in eco-3.

Synthesis and placement
-----------------------

Synthesis gave 86,032 cells (81,651 in route-4). The four rotators, now modules, hold 5,747 cells and 60,521 um2 each, and acquisition as a whole grew by 4,381 cells and 39,564 um2, because constants at the rotators' inputs no longer reach their logic. The outline step printed the die that the netlist would give and the die that it took::

   outline: derived from the netlist 4514.88 x 1003.38 um
   outline: cells 1452560 um2, macros 889347 um2, core 4418692 um2 at 53%, row 3378.9 um
   outline: frozen die 4479.36 x 995.40 um, utilization 53.9%

Global placement took 11 minutes on 4 threads. Stitching gave 12,376 scan flops in eight chains with 40 lockup latches (34 in route-4).

Tree stage
----------

The core tree script connected 5,408 registers, 17 clock gates (38 copies) and 8 SRAM clock pins of ``core_clk_root`` to 16 taps and 4 lane band taps; the SRAM branches (9, with the gated work RAMs) were connected after the builder. The stage joined 479 cells to their lanes' regions before repair and 5 after it. Setup repair took 234 endpoints from -4.339 ns (enable pins of gate copies, as in cts-3) to +0.008 ns, and hold repair needed 6 buffers (856 in cts-2 with the builder's tree).

.. list-table:: Trees at the tree stage, placement parasitics (``route-5/trees_cts_*.txt``)
   :header-rows: 1

   * - Tree
     - Slow: earliest / latest / skew (ns)
     - Fast
   * - core
     - 2.710 / 3.058 / 0.348
     - 1.323 / 1.602 / 0.278
   * - lanes 0 to 3
     - latest 1.332 to 1.597, skew 0.082 to 0.291
     - latest 0.612 to 0.714, skew 0.071 to 0.131

The core tree misses the 2.7 ns insertion limit by 0.36 ns at slow with placement parasitics, and its skew is within the 0.6 ns limit (1.177 ns for the builder's tree in route-4). In ``shift`` at slow, ``scan_clk`` reaches the core registers at 3.61 to 3.96 ns and the lane registers at 3.36 to 3.76 ns (``route-5/trees_cts_shift_slow.txt``). With the builder's tree in eco-2 the core registers came at about 4.6 ns and the lane registers at 3.35 to 3.79 ns, read from eco-2's extracted views; that gap is what the crossings' hold cells had to cover (L11).

Global routing
--------------

No overflow, at 29.5% of the derated capacity (Metal2 59.0%, Metal3 51.2%, Metal4 15.8%, Metal5 17.8%), 7.36 m of estimated wire. Repair took setup from -0.251 ns at 45 endpoints to +0.023 ns and hold from -0.019 ns at 14 endpoints to +0.031 ns, with 14 hold buffers. Antenna repair at global routing added 166 diodes and 86 jumpers. The stage took 15 minutes on 12 threads.

Detailed routing
----------------

The first detailed route ended with 0 violations, and one antenna round added 16 diodes and routed clean. The diode step then found 3 diodes of lane nets outside their lanes' regions, moved them beside their gates, routed their nets again (0 violations), added 4 diodes for the new wires and routed clean again; its second round found no diode outside a region::

   lane diodes: round 1, 3 diodes outside their lane's region
   lane diodes: round 2, 0 diodes outside their lane's region

The stage took 1 hour 53 minutes on 12 threads (70 minutes in route-4); each call of the router on the routed database repeats its first passes. The routed wire is 5.37 m (Metal2 1.36 m, Metal3 2.02 m, Metal4 0.80 m, Metal5 1.20 m) with 756,565 vias.

The floorplan check passes on the final database of the route stage, every lane cell in its region and no diode outside (``floorplan-check/route-5_final.txt``). The ECO round on this database is eco-3.
