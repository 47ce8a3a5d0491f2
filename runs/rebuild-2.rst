rebuild-2: a second clean checkout of 8ac42ac, beside signoff-12
=================================================================

``git clone`` at commit ``8ac42ac`` into a folder whose path is six characters longer than signoff-12's, ``build`` a link to an empty folder, then ``make final`` and, from 17:13, ``make eco``, started at 14:21 together with signoff-12's ``make signoff`` on the same machine (15 cores, 47 GB). The two builds ran side by side at the flow's pinned thread counts (4, and 12 for routing), beside the probes of repeat-1 until 14:50 and a CI run from 15:21 to 16:00. From 15:05 this build ran at a lower scheduling priority (nice 10), so that signoff-12 went first. ``make final`` took 2 h 36 min here and 1 h 44 min in signoff-12, and the two ECO rounds 1 h 43 min here (to 18:56, beside signoff-12's sign-off and release-2) and 1 h 21 min there. The views and the sign-off were not run here.

``scripts/compare_builds.sh`` then compared the result files of both build folders, and ``scripts/gds_compare.py`` the GDS files.

.. list-table:: Result files of rebuild-2 against signoff-12
   :header-rows: 1

   * - Files
     - Result
   * - every database from ``1_synth.odb`` to ``6_final.odb`` in the variant ``base`` and every database of both ECO rounds (``eco_1``, ``eco``), 52 files with the SDC files, DEF, netlists, scan chains, trim lists and clock period
     - byte for byte equal
   * - ``6_final.gds`` and ``6_1_merged.gds`` of each of the three variants
     - equal record for record (14,463,517, 14,482,176 and 14,483,126 records) but for the dates of 503 library and structure headers
   * - ``1_2_yosys.v``
     - differs only in the checkout path of its ``src`` attributes; ``1_synth.odb`` is equal

Detailed routing gave 756,094 vias and 5,372,084 um of wire in both, and the two routing logs agree line for line but for times and paths.

The trim steps' tables of both rounds, every group with its registers and arrivals, are line for line those of signoff-12, so both builds picked the same seven buffers. The sign-off extraction files differ in their date line.
