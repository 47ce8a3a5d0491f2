release-1: release run of release 1.1
=====================================

``signoff run signoff/brx.toml --release -j 12 --out`` a folder outside the checkout, at commit ``c440c24`` on the build of signoff-10 (layout eco-9), right after that run. No stage ran again. The work tree held edits to documents only, which no check reads. It took 25 minutes. The tool's output is in ``release-1/signoff.txt``.

Result::

   SIGNOFF PASS brx: 32 passed; not applicable: levels, faults

Every check that signoff-10 ran passed again with the same figures (setup +0.084 ns, hold +0.047 ns, 75.7 mW, 0 DRC markers), and record passed: the 15 figures of ``runs/signoff.csv`` that signoff-10 wrote were measured again, all equal to the recorded values. ``signoff/pending`` no longer exists, so nothing was open. The release bars ran the kit's extra DRC rules neither ("the kit's extra rules were not run: this is a release of over 10,000 cells") nor density, and the SRAM macros are black boxes in DRC and LVS, as in every earlier run. The bench took 80 s in all, beside the other checks.

The own checks are not part of this run; they are those of signoff-10 on the same layout, all passing.

Release 1.1 is commit ``c440c24``: its flow, with the trim in the first ECO round (``246b386``), eco-9's views (``db4144c``), and the figures of signoff-10 in ``runs/signoff.csv``.
