signoff-7: whole sign-off run of eco-5 with its views
=====================================================

``signoff run signoff/brx.toml --record -j 6 --out ...`` on the layout of eco-5, at commit ``d1ad0ff``, which adds eco-5's Liberty files to ``views/`` and the empty pending list to signoff-6's state. Nothing else that the sign-off reads changed. It ran while signoff-6 was ending, on its own output folder, and took 61 minutes. The log is ``signoff-7/signoff.txt``.

Result::

   SIGNOFF PASS brx: 31 passed; not applicable: levels, faults, record

Every check passed, the rebuilt check among them, and levels (no hardened block), faults (none listed) and record (figures written to ``runs/signoff.csv``, not compared) had nothing to judge. Its figures equal signoff-6's: setup +0.020 ns and hold +0.051 ns at worst, 75.84 mW, 93,069 cells after synthesis, 5.39 m of wire, and the worst path of every mode and corner is the same path with the same slack (``eco-5/paths/``, written from signoff-6).

The project's own checks were run on the same layout with signoff-6. They pass except the core tree's insertion at the slow corner, 2.763 ns against the 2.7 ns of the requirements, which the sign-off does not check (README, Open). ``signoff run --release`` was not run, because that item is open.
