rebuild-3: a second clean checkout beside signoff-13 and signoff-14
=====================================================================

``git clone`` at commit ``8b68847`` in ``/work/rebuild14``, a path five characters longer than signoff-13's ``/work/s14``, ``build`` a link to an empty folder of its own, then ``make views``, started at 22:23 beside signoff-13 on the same 15-core machine at the flow's pinned thread counts. Its stages ended within ten seconds of signoff-13's (views at 01:25).

``scripts/compare_builds.sh`` on the two build folders after the views:

- 67 result files equal byte for byte, from ``1_synth.odb`` through ``eco/6_final.odb``, DEF, netlists, SDC, Liberty, LEF and pin order included.
- ``base/1_2_yosys.v`` differs only in the ``src`` attributes that name the checkout's path (``work/s14/rtl/brx.sv`` against ``work/rebuild14/rtl/brx.sv``): with the path taken out, the files are equal. ``1_synth.odb`` is equal.
- The GDS files of ``base``, ``eco_1`` and ``eco`` (``6_final.gds`` and ``6_1_merged.gds``) differ in their header dates: ``scripts/gds_compare.py`` finds the records of each ``6_final.gds`` equal but for 503 header dates.

The views that ``make views`` wrote, Liberty, LEF and pin order, are equal to signoff-13's, and commit ``2d8a6aa`` holds them.

rebuild-3 then started the mend step at the commits of signoff-14 beside it. Its first three tries failed as signoff-14's did (``runs/signoff-14.rst``), and the fourth was stopped at 03:12, so that signoff-14 had the cores to itself. The mend step and the views of eco-14 are therefore not compared between two checkouts.
