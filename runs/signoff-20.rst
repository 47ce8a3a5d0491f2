signoff-20: make signoff on signoff-19's layout at patience 16
==============================================================

``make signoff`` in the project's checkout from 17:38 to 18:42, with ``signoff/brx.toml`` at ``patience = 16`` as committed in ``9025e27``; every stage was kept by its key, so only the sign-off and the own checks ran, on the layout, views and extraction of signoff-19. From 17:37 to 17:56 the ``rtl`` check of ``signoff-19/rtl_only.txt`` ran beside it on 4 threads. The result lines are in ``signoff-20/signoff.txt``.

Result
------

::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record
   own checks: all passed

``make signoff`` ended with status 0. ``rtl`` proved every point from its first read and passed in 3,446 s, beside the other checks.

Every figure of ``report.json`` that signoff-19 also gives is the same, but the check times and the bench's simulation time: 105 figures, of which only ``rtl_simulation_s`` differs (187.0 s against 163.4 s). The run wrote ``runs/signoff.csv`` with ``--record``, and the file came out byte for byte as signoff-19 wrote it.

So ``make signoff`` on the flow at this commit ends with status 0: the core tree's skew over every sink is 0.452 ns at slow (``clock_trees_slow`` passes), hold is +0.008 ns at fast, +0.049 ns at slow and +0.028 ns at typical, setup +0.234 ns at slow, and the other figures are those of signoff-19 (runs/signoff-19.rst). The build's stages through the second ECO round were rebuilt from an empty folder in run pad-1's session; a clean checkout has not run this flow end to end, and ``--release`` has not run on this layout.
