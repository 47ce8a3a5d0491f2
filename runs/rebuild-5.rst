rebuild-5: release 1.2's commit through the tree stage
========================================================

``git clone`` of the project and ``git checkout 1fe0337`` (release 1.2) in a folder beside signoff-15's checkout, ``build`` a link to an empty folder of its own, then ``make cts`` at a lower scheduling priority (nice 10), from 05:18 to 05:27 on the same 15-core machine, beside signoff-15's detailed routing and final report and rebuild-4's views. The commit's own flow ran, at its pinned thread count of 4 for these stages, with the tools installed today (OpenROAD 26Q2, Yosys 0.69).

Release 1.3 changes only the clock scripts and the steps after routing, so the inputs of synthesis, floorplan and placement are those of release 1.2, and their stage keys in this build and in signoff-15's are the same. The result files were compared with ``cmp``:

.. list-table:: Release 1.2's commit, through the tree stage
   :header-rows: 1

   * - Files
     - Result
   * - ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``3_place.sdc``
     - byte for byte equal to signoff-15's
   * - ``1_2_yosys.v``
     - equal to signoff-15's once the checkout path in the ``src`` attributes is taken out
   * - ``4_cts.odb``, release 1.2's tree
     - core tree 2.710 / 3.058 / 0.348 ns at slow with the kit's clock wire estimate and 2.395 / 2.785 / 0.390 ns with clock wires on Metal4 (``scripts/report_clock_trees.tcl``, the one of the commit and the current one), the figures that tree-1 and cts-5 recorded for release 1.2's tree-stage database

The tree stage's core tree is over the 2.7 ns limit here, as it was in release 1.2's own build: release 1.2 met the limit only after the trim step of its ECO rounds (signoff-12).

Not run: global and detailed routing, the ECO rounds with the trim step, the views and the sign-off of release 1.2's commit. This run shows that the commit still builds through the tree stage and gives the recorded databases and tree there; it does not show that the rest of its flow gives eco-11 again. rebuild-2 rebuilt eco-11 whole from a second checkout of that flow.
