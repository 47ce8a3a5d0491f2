eco-4: the ECO round on route-6's routed database
=================================================

The ECO stage of ``make eco`` (``flow/eco.tcl`` and ``flow/eco_ndr.tcl``) at commit ``0c15609``, on the routed database of route-6, on 12 threads. Its input is route-5's layout rebuilt (route-6), so the figures compare with eco-3. Against eco-3 the stage changed in five places, each from a finding of signoff-4:

- **Open trunk nets (review table, L12).** The routing and LVS checks of signoff-4 found four core trunk nets open. The base route and final databases and the ECO round's input had them whole; the ECO round's incremental detailed routing rewrote 202 of the 389 nets with the trunk's non-default rule, although repair touched none of them, and dropped stretches of their old wire (``core_trunk_1_0_net`` lost its Metal3 wire from x = 619.0 to 689.5 um at y = 543 um, and its wire length fell from 856 to 787 um; ``core_trunk_1_1_net`` from 743 to 473 um). ``flow/eco_ndr.tcl`` now finds every net with a non-default rule whose wire shapes, vias and pin shapes do not form one connected piece. After routing, the stage routes such nets again whole (incremental global routing, their wires destroyed, detailed routing), up to three rounds, and prints the count each round. On eco-3's databases the check found no net in pieces in the ECO round's input and exactly the four of signoff-4 in its output, the check failing on a bad input; a trial of the reroute on eco-3's output left one new net open after the first round and none after the second.
- **Parasitics of the nets that repair makes.** eco-3 timed the nets that its repair created with no wire: it read 0.13 ns of slew at ``B_ADDR[2]`` of pipe 0's work RAM, which sign-off read at 0.81 ns, and it left the fanout buffers of ``test_mode`` and ``scan_en`` as ``sg13g2_buf_1`` at up to 2.81 ns. The stage now estimates placement parasitics once the fillers are removed and incremental global routing has started, and reads the extracted parasitics over them, so that every new net has a wire estimate and every routed net its extraction. The first attempt estimated before those edits, and repair_design stopped with ``EST-0104`` (inconsistent parasitics state).
- **Capacitance.** A driver over its capacitance limit gets an ``sg13g2_buf_8`` halfway to the centre of its loads (``u_acq/u_peak.magnitude[14]`` drives a gate 1 mm away).
- **Margins.** Setup and hold are repaired to 0.05 ns, for the difference between the stage's timing and sign-off's.
- The drivers of SRAM inputs, the fanout split of constant nets and the lane diode step are as in eco-3.

Repair
------

.. list-table:: Extracted, both modes, the stage's own timing
   :header-rows: 1

   * -
     - eco-3
     - eco-4
   * - start, setup / hold
     - -0.350 / -0.250 ns
     - -0.444 / -0.258 ns
   * - repair_design
     - 27 buffers
     - 26 buffers on 18 nets, 1 cell resized (9 slew, 7 fanout and 2 capacitance violations found)
   * - fanout split
     - 28 nets, 130 buffers
     - 28 nets, 130 buffers
   * - capacitance buffers
     - none
     - 1 (``u_acq/u_peak.magnitude[14]``)
   * - SRAM inputs given a stronger driver
     - 28
     - 29
   * - repair_timing, setup / hold
     - +0.022 / +0.031 ns, 39 hold buffers
     - +0.050 / +0.050 ns: 36 setup endpoints (3 buffers, 7 cells resized, 4 pin swaps), 55 hold endpoints (64 hold buffers)

No ``RSZ-0075`` was reported. Repair changed 1,224 cells and removed none; 52 cells joined their lane's region before legalization, and the wires of 4,132 of the 4,466 touched nets were taken up.

Routing
-------

The first detailed route took 742 s and ended with 0 violations; antenna repair found 5 nets and added 10 diodes, and the next route (540 s) ended clean. The lane diode step found no diode outside its region. The non-default-rule check then found six nets in pieces::

   eco: round 0: 6 non-default-rule nets in pieces core_trunk_1_0_net core_trunk_1_1_net core_trunk_3_1_net core_trunk_3_6_net delaynet_43_core_clk delaynet_102_core_clk
   eco: round 1: 0 non-default-rule nets in pieces

Their second route (516 s) ended with 0 violations and no antenna violation. The layout has 757,895 vias. The stage, with its extraction, final report and GDS, took 49 minutes on 12 threads (74 minutes for eco-3, in an earlier session).

The whole sign-off run of this layout is signoff-5.

.. image:: eco-4/layout.jpg
