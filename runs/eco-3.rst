eco-3: the ECO round on route-5's routed database
=================================================

The ECO stage of ``make eco`` (``flow/eco.tcl``) at commit ``53bc1cc``, on the routed database of route-5. As in eco-2 it reads the sign-off extraction of that database at both corners and repairs both modes in one session. Two steps are new: stronger drivers for SRAM inputs over 0.5 ns (review table, L10) and a split of every signal net still over the fanout limit after repair_design. After routing, diodes of lane nets go back into their lanes as in route-5 (L9).

First attempt, stopped
----------------------

The stage was first started at commit ``57a2b62``, without the fanout split. Its report after repair_design showed pins in both dechirp rotators at a slew of 3.30 ns against 2.51 ns::

   u_acq/g_pipe[0].u_pipe.u_dechirp/_10539_/C    2.51    3.30   -0.80 (VIOLATED)

A read of route-5's final database found 28 signal nets over 8 loads in the four rotators, which synthesis now keeps as modules (L4): a tie cell or an inverter of one drives up to 82 pins, and other nets of 26 to 34 loads hang on such constants. repair_design skips constant nets, and eco-2's final database had no such net. The sign-off electrical check holds every net to the kit's fanout of 8, so the stage was stopped after its repair and started again with the split. On route-5's final database the split, run alone, put 130 buffers on the 28 nets and left none over 8 loads.

Repair
------

.. list-table:: Extracted, both modes, before and after repair (the session's own timing, before rerouting)
   :header-rows: 1

   * -
     - eco-2 (route-4)
     - eco-3 (route-5), before
     - eco-3, after repair
   * - worst setup
     - -0.276 ns before, +0.009 ns after
     - -0.350 ns, 28 endpoints, TNS -3.64 ns
     - +0.022 ns
   * - worst hold
     - -1.462 ns at 288 endpoints before, 855 hold buffers
     - -0.250 ns, 37 endpoints
     - +0.031 ns, 39 hold buffers

The hold misses before repair are again on the Gray pointers into the synchronizers' first stages and on the elastic buffer reads, which in ``shift`` are launched and captured by ``scan_clk`` through a lane tree and the core tree. With the planned core tree those now differ by a few tenths of a nanosecond at slow instead of about 2.5 ns (review table, L11), so repair needed 39 hold buffers instead of 855. repair_design added 27 buffers for slew and fanout, the fanout split 130, and 28 SRAM inputs got a stronger driver (``sg13g2_buf_8``). Setup repair resized 10 cells; ``RSZ-0075`` (``makeBufferedNet failed``) was reported for drivers in the deskew unit, whose nets were left as they were. The session's last report still lists two pins over the 0.30 pF capacitance limit (``place29205``, a reset buffer, 0.33 pF, and ``u_acq/u_peak.magnitude[14]``, 0.31 pF), which repair_design did not clear, and a lane-free clock buffer with 12 loads of which 4 are antenna diodes.

Routing and after
-----------------

Repair changed 1,183 cells (new, resized or moved) and removed none; 36 cells joined their lane's region before legalization, and the wires of 4,058 of the 4,362 touched nets were taken up. The router ended with 0 violations after one antenna round (6 violations, 14 diodes), and the diode step found no diode of a lane net outside its lane. The stage, with its extraction, final report and GDS, took 74 minutes on 12 threads. The floorplan check passes on the final database.

The whole sign-off run of this layout is signoff-4. Its routing check finds four nets of the core trunk open, which neither the router nor the ECO round reported (``signoff-4.rst``).

.. image:: eco-3/layout.jpg
