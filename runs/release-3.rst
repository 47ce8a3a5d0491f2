release-3: the release run of release 1.3
==========================================

``signoff run signoff/brx.toml --release -j 12`` at commit ``89ca483``, in signoff-15's checkout (``git pull`` from ``90b65b0``, which brought only edits to documents), on signoff-15's build, from 07:55 to 08:21 on the 15-core machine with nothing else running. No stage ran again: every stage key of the build is that of this commit, so the layout is eco-14. signoff-15's own output was copied aside before this run emptied the folder.

::

   SIGNOFF PASS brx: 32 passed; not applicable: levels, faults

The lock passes, nothing is pending, and the record check (17 items) finds each of the 15 figures of ``runs/signoff.csv`` (written by signoff-14, and again unchanged by signoff-15) in this run, equal to the recorded value. The rebuilt check finds the committed views equal to the built ones. Every other figure is signoff-15's: setup +0.061 ns at slow, hold +0.048 ns at fast, clock pins at most 125.2 ps at typical, 54.34 mW on the workload of which 16.93 mW in the clock network, IR drop 0.044% on VDD and 0.054% on VSS. The bench's runs took 80 s in all. The result lines are in ``release-3/signoff.txt``.
