place-5: placement with scan flops after the channelizer's two-cycle multiply
===========================================================================

As place-4, with the channelizer's shared multipliers split over two cycles. 81,714 cells after synthesis, 12,228 of them scan flops, and 96,538 instances after repair. The die is 4,479.36 x 995.40 um (4.5:1) at 53.0% starting utilization, scan flops counted at their own area. Timing at the slow corner with placement parasitics, ``func`` constraints, 5% derate and 0.25 ns setup uncertainty (``scripts/report_placed_timing.tcl``).

.. image:: place-5/layout.jpg

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - place-4
     - -0.95
     - -6.95
     - 42
   * - place-5
     - +0.25
     - 0.00
     - 0

Setup is met at placement, against the -0.42 ns allowed there. The worst paths are now inside the deskew unit, from the lane 3 queue's count into the time-base counters (``place-5/worst_endpoints.txt``)::

   0.252 u_deskew/g_queue[3].count[0] -> u_deskew/counts[32]
   0.537 rst_n -> u_lane3/u_reset_core_sync.first_stage
   0.684 u_lane3/g_entry[5].value[9] -> u_lane3/head_kind[1]

The detailed placer moved cells by 11.9 um on average and grew the wire length by 20%. The early sign-off and the floorplan check on this database are given in the table of runs.

Not checked in this run: hold (no clock tree), timing in ``shift``, routability, and the scan chains, which are not stitched.

The early sign-off on this database passed lock, sdc (27 items), constrained (19) and exceptions (3), with the note that 24,834 scan pins have no driver yet, which an early run allows until the chains are stitched. The floorplan check reported no miss.
