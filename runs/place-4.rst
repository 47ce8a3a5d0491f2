place-4: placement with scan flops
==================================

As place-3, with every flop replaced by its scan twin after the floorplan (``flow/scan.tcl``, 12,228 scan flops; the chains are not stitched yet, so their scan inputs and enables are open) and the outline sized with the scan flops' area, which gives a die of 4,473.12 x 994.14 um at 53.0%. The lane crossings are now bounded between clock pairs, since the scan replacement renews the cells that the earlier exceptions named. 97,274 instances after repair. Timing at the slow corner with placement parasitics, ``func`` constraints, 5% derate and 0.25 ns setup uncertainty.

.. image:: place-4/layout.jpg

.. list-table::
   :header-rows: 1

   * - Run
     - Scan flops
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - place-3
     - no
     - -0.15
     - -0.44
     - 25
   * - place-4
     - yes
     - -0.95
     - -6.95
     - 42

The scan flop adds its mux to every setup check (0.37 ns of library setup time on ``sg13g2_sdfrbpq_1``, against about 0.2 ns for the plain flop), and the larger die lengthens the channelizer's shared multiplier, which is still the worst path (``place-4/worst_path.txt``)::

   Startpoint: u_chan/multiplier_1[2]
   Endpoint: u_chan/product_1[30]
   -0.373    7.710   library setup time
             -0.947   slack (VIOLATED)

Of the 42 failing endpoints (``place-4/failing_endpoints.txt``), 37 are products of the two shared multipliers, three are recovery checks from the core reset synchronizer (down to -0.09 ns, a reset tree that the clock-tree stage buffers), and two are the demodulator's report into the message register (-0.11 ns). The result misses the -0.42 ns allowed at placement, so the multipliers are split over two cycles next.

Not checked: hold, the shift mode, routability.
