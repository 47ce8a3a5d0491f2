place-6: lane cells spread over their regions
=============================================

Run cts-1 took the placement of place-5 into the clock tree, and its global routing did not converge. Over 30 iterations the router took the non-default rule off 16 clock nets of lane 2 to make room and still reported overflow there, so the run was stopped at global routing. The lane regions are made after global placement, and each lane's cells that lay outside were moved to the nearest point inside. The detailed placer then legalized them in a wedge along the region's edge at full density (``place-6/lane2_cts-1.jpg``, lane 2 between the FFT buffer and the south pins).

In place-6 a lane region takes its cells in 16 columns of equal count by their placed x, and spreads each column evenly by placed y before the detailed placer legalizes them (``place-6/lane2.jpg``). The region's density is 61% throughout. The SRAM read strips, with 32 or 64 registers each, keep the nearest-point move.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS after placement (ns)
     - Global routing
     - Lane tree skew, slow (ns)
   * - place-5 to cts-1
     - +0.25
     - overflow over lane 2 after 30 iterations
     - 0.30 to 0.39
   * - place-6 to cts-2
     - +0.25
     - no overflow, 7.17 m of wire in 6 minutes
     - 0.15 to 0.49

Global routing was judged on the clock-tree database in a session of its own with the flow's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15): 28.8% of the derated capacity is used, 54.8% on Metal2 and 51.5% on Metal3.
