eco-5: the second ECO round, on eco-4's routed database
=======================================================

signoff-5 found one class left on eco-4: setup in ``func`` at slow, -0.055 ns on 2 deskew endpoints that the ECO round had read at +0.050 ns after its repair. The round routes the trunk nets that its own routing breaks a second time after repair (review table, L12), so the clock arrivals that sign-off reads are not the ones that repair saw. The ECO stage of the Makefile now runs the round twice: the first (variant ``eco_1``) is eco-4, and the second (variant ``eco``) reads the sign-off extraction of the first's layout at each corner and runs ``flow/eco.tcl`` again on it. Its layout is the signed-off one, from which the views are built.

The second round ran here with the stage's commands, from a script, into a temporary variant while signoff-5 still read the variant ``eco``, and its folders were then renamed to ``eco``; eco-4's folders were copied to ``eco_1`` and its stamp kept, since its inputs had not changed. No input of the round differs from a run of ``make eco`` at the commit that adds the second round.

Repair
------

The round's own timing, from the extraction of eco-4, read -0.055 ns of setup, exactly signoff-5's figure, and +0.028 ns of hold.

- repair_design, the fanout split and the capacitance step found nothing to do; 9 SRAM inputs between 0.50 and 0.58 ns got a stronger driver (the limit is 0.595 ns).
- repair_timing found 10 setup endpoints and reached +0.027 ns, not its 0.05 ns margin (``RSZ-0062 Unable to repair all setup violations``), with 1 buffer, 3 cells resized and 4 pin swaps; it found 12 hold endpoints under the margin and added 12 hold buffers (+0.052 ns).
- 44 cells changed, 4 joined their lane's region, and the wires of 604 of the 654 touched nets were taken up.

Routing
-------

The first detailed route took 605 s and ended with 0 violations; antenna repair found 2 nets and added 3 diodes, and the next route (570 s) ended clean. No lane diode was outside its region. The check of non-default-rule nets again found five trunk nets in pieces, four of them the same as in eco-4, and none after one more round (505 s)::

   eco: round 0: 5 non-default-rule nets in pieces core_trunk_1_0_net core_trunk_1_1_net core_trunk_3_1_net core_trunk_3_6_net delaynet_102_core_clk
   eco: round 1: 0 non-default-rule nets in pieces

The layout has 758,045 vias. The round, with its extraction, final report and GDS, took 46 minutes on 12 threads, while signoff-5 ran beside it on 9.

The whole sign-off run of this layout is signoff-6.

.. image:: eco-5/layout.jpg
