signoff-11: make signoff at commit 30d6aff, the ECO rounds repeated
===================================================================

Commit ``30d6aff`` changes a comment in ``flow/eco_trim.tcl``, an input of the ECO rounds, so their key changed. ``make signoff`` then ran in a fresh clone of that commit, with ``build`` linked to a copy of signoff-10's build folder: the two ECO rounds, the views, ``signoff run signoff/brx.toml --record -j 12`` and the own checks ran again, and the stages up to route-7 were up to date. It took 1 h 45 min, from 00:08 to 01:53 (first round 38 min, second round 27 min, views 13 min, sign-off and own checks 27 min), with a CI run (``sh .ci/run``, empty HOME) beside the views and the sign-off. The result lines are in ``signoff-11/signoff.txt``.

Repeat of the ECO rounds
------------------------

The trim step picked the same six buffers with the same arrivals as in signoff-10. The databases of both rounds (``6_final.odb``), the final DEF and the final netlist are byte for byte those of eco-8 and eco-9, and the final GDS differs only in the dates of its 503 library and cell header records. The views that ``make views`` built (LEF, slow and fast Liberty, pin order) are byte for byte the committed ones. So the two ECO rounds and the views repeated exactly at 12 threads, each time with no other run beside them; the one step seen not to repeat is detailed placement before the tree stage (signoff-8).

Result
------

::

   SIGNOFF PASS brx: 30 passed; not applicable: lock, levels, faults, record
   own checks: all passed

Every figure of the sign-off equals signoff-10's but the bench's simulation time (111 s against 95 s), and ``runs/signoff.csv`` was written again unchanged. The own checks' outputs equal signoff-10's (``eco-9/``). Lock was not applicable here, as in CI, because the clone stood outside the project's place beside the locked limits; it passed in signoff-10 and release-1.
