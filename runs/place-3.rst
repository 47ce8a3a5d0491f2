place-3: placement with the lane spans kept out during global placement
=======================================================================

As place-2, with soft keep-outs over the lane spans of the lane band while the global placer runs; the lane regions remove them before detailed placement. The netlist has 82,028 cells after synthesis (``build/cell_count.txt``) and 97,089 instances after repair. The die is 4,298.88 x 955.50 um (4.499:1) at 53.0% starting utilization. Scan flops are not in yet. Timing at the slow corner with placement parasitics, ``func`` constraints, 5% derate and 0.25 ns setup uncertainty (``scripts/report_placed_timing.tcl``).

.. image:: place-3/layout.jpg

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Mean displacement in detailed placement (um)
     - HPWL growth in legalization
   * - place-1
     - -17.60
     - -1,113.9
     - 421
     - 21.2
     - 44%
   * - place-2
     - -15.90
     - -106.3
     - 64
     - 12.0
     - 24%
   * - place-3
     - -0.15
     - -0.44
     - 25
     - 10.2
     - 18%

The worst path is the channelizer's shared 17 x 16 multiplier, ``u_chan/multiplier_0[9]`` to ``u_chan/product_0[31]``, at -0.147 ns, and all 25 failing endpoints are its product bits. This is within the -0.42 ns (5% of the period) allowed at placement, and timing repair after the clock tree has not run yet.

The early sign-off on the placed database passed lock, sdc, constrained and exceptions, and the floorplan check found no miss.

Not checked in this run: hold (no clock tree), the shift mode's timing, routability (no global route), and timing with scan flops, which place-4 adds.
