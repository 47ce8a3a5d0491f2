release-2: the release run of release 1.2
==========================================

``signoff run signoff/brx.toml --release -j 12`` at commit ``1fe0337``, in a fresh clone in the project's place with ``build`` linked to signoff-12's build folder, from 18:23 to 18:56. Every stage of that build has the keys of this commit, so the layout is eco-11. rebuild-2's ECO rounds ran beside it at nice 10 on the same 15-core machine.

::

   SIGNOFF PASS brx: 32 passed; not applicable: levels, faults

The lock passes, and the record check finds the figures of ``runs/signoff.csv`` (written by signoff-12) again. The result lines are in ``release-2/signoff.txt``. Static IR drop at the 300 and 297 feed points reads 0.97 mV (0.081%) on VDD and 0.785 mV (0.065%) on VSS at the worst node.
