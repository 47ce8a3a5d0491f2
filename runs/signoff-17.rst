signoff-17: make signoff from a clean checkout of eco-16's flow, through the second ECO round
=============================================================================================

``git clone`` of commit ``7ef3993`` into ``/work/r17``, ``build`` a link to an empty folder of its own (``/var/cache/brx/r17-build``), then ``make signoff`` from 16:14 on the 15-core machine, at the flow's pinned thread counts (4, and 12 for routing and after). No stage input changed between ``e0359b6``, the commit of signoff-16, and ``7ef3993``, and every stage key of this build so far is that of eco-16's build. release-4 ran beside it at nice 10 until 18:37, and the ``rtl`` check alone from 18:38 to 18:51. Nothing ran beside it after that.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, floorplan, placement, tree
     - 16:38
     - 24 min
   * - global routing
     - 16:48
     - 10 min
   * - detailed routing
     - 18:23
     - 95 min
   * - final report and GDS
     - 18:32
     - 9 min
   * - first ECO round
     - 20:01
     - 89 min
   * - second ECO round
     - 21:16
     - 75 min
   * - mend step
     - stopped at 21:17 in its sign-off extraction
     - 

``scripts/compare_builds.sh`` on this build and eco-16's (``signoff-17/compare.txt``):

- 60 result files of the variants ``base``, ``eco_1`` and ``eco`` compared, 53 byte for byte equal: every database, netlist, SDC, DEF and scan chain file, ``eco/6_final.odb`` of the second round among them.
- ``base/1_2_yosys.v`` differs only in the checkout path of its ``src`` attributes: with ``/work/r17/`` and ``/work/main/`` replaced by one string, the files are equal.
- The six GDS files differ in their header dates. ``scripts/gds_compare.py`` finds ``eco/6_final.gds`` equal record for record (14,656,656 records) but for 503 header dates.

The session's time ran out before the mend step, so ``make`` was stopped at 21:17, in the mend step's sign-off extraction, and no mend stamp was written. Through the second ECO round this clean checkout gives eco-16's databases, and the stage keys of the mend step and the views are eco-16's too.

Not run yet: the mend step, the views, the sign-off and the own checks of this checkout, and ``--release`` on its build. ``make signoff`` is started again in a fresh clone of ``7ef3993`` at the same path with the same build folder. It then runs from the mend step, since every stage before it is kept by its key. Here the flow took 5 hours from an empty folder to the end of the second round, and for eco-16 the mend step, the views and the sign-off took about 2.6 hours more (runs/eco-16.rst, signoff-16), so the whole ``make signoff`` does not fit in one working session.
