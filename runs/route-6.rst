route-6: whole pass from an empty build folder at commit 0c15609
================================================================

The stages of ``make signoff`` up to the routed database, from an empty build folder in a new checkout of commit ``0c15609``. No input of these stages has changed since route-5 (commit ``57a2b62``), so the run shows whether the flow repeats.

.. list-table:: route-6 against route-5
   :header-rows: 1

   * - Stage
     - route-5
     - route-6
   * - synthesis
     - 86,032 cells
     - 86,032 cells, the same count in every unit
   * - tree stage, core tree at slow, placement parasitics
     - 2.710 / 3.058 / 0.348 ns
     - 2.710 / 3.058 / 0.348 ns; the builder put 197 delay buffers on the trees, 173 of them on the core tree
   * - tree stage repair
     - 234 setup endpoints, 6 hold buffers
     - 234 setup endpoints to +0.008 ns, 6 hold buffers to +0.031 ns
   * - global routing
     - no overflow, 29.5% of capacity, 7.36 m; setup -0.251 ns at 45 endpoints to +0.023 ns, hold -0.019 ns at 14 endpoints to +0.031 ns with 14 hold buffers
     - the same figures, line for line
   * - detailed routing
     - 0 violations; one antenna round with 16 diodes; 3 lane diodes moved back; 5.37 m of wire, 756,565 vias
     - 0 violations after 1,577 s; one antenna round with 1 diode; 3 lane diodes moved back (``lane diodes: round 1, 3 diodes outside their lane's region``, round 2 none); 5.37 m of wire (Metal2 1.36 m, Metal3 2.01 m, Metal4 0.80 m, Metal5 1.20 m), 756,412 vias
   * - time on 12 threads
     - 1 h 53 min for detailed routing
     - 53 min for detailed routing; synthesis to the final database in 85 min

Every stage up to global routing repeated route-5 exactly. Detailed routing did not: its antenna round and via count differ slightly, at the same thread count, on the machine of a later session, where it also took less than half the time. The floorplan check on this final database is not run on its own; the own checks run it on the ECO round's database (signoff-5).

The ECO round on this database is eco-4. cts-5 is a tree-stage attempt on this run's placement.
