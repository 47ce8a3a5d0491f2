release-6: the release run of release 1.4
==========================================

``signoff run signoff/brx.toml --release -j 12`` at commit ``164bd9c``, in a clone of that commit at signoff-17's checkout path, on signoff-17's build, from 03:52 to 04:56 on the 15-core machine with nothing else running. No stage ran again: at this commit ``make -n`` found nothing to be done and ``make -n views`` printed only the target's message, since every stage key of the build is that of this commit. So the layout is eco-16, the one that ``make signoff`` in the clean checkout of ``7ef3993`` built and signed off (signoff-17). release-5's output was copied aside before this run emptied the folder.

The one change against release-5 (``a33c384``) that the command reads is ``patience = 8`` in ``signoff/brx.toml``, from 4. The command's help says that patience multiplies every tool's time-out. The commits between them changed only that key, run records and documents.

::

   SIGNOFF PASS brx: 32 passed; not applicable: levels, faults

The lock passes, nothing is pending, and the record check (17 items) finds each figure of ``runs/signoff.csv`` in this run equal to the recorded value. The rebuilt check finds the committed views equal to the built ones. Of the 105 figures in ``report.json``, 104 equal release-5's, and so signoff-17's. The exception is the bench's simulation time, 193.0 s against 251.6 s. As at every release, coverage and mutants count the design's own bench alone: 98.1% of lines, 97.0% of branches, and 86.7% of mutants over all modules and 90.0% in control logic. Other figures: setup +0.235 ns at slow in ``func``, hold +0.052 ns at fast, clock pins at most 140.7 ps at typical, 54.12 mW on the workload, of which 16.62 mW is in the clock network, and IR drop 0.051% on VDD. The result lines are in ``release-6/signoff.txt``.

``rtl`` passed 6 of 6 from its first read of the RTL:

- ``read_slang-written`` was written at 03:55, with the same ``read.ys`` as release-5's.
- The proof ended at 04:42, 47 minutes later. It used a conflict limit of 3000 (``abc.log``) and left ``points.txt`` empty.
- No second, optimised read was made.

In release-5, the second read came 61 minutes after the first.

This run does not show that the longer patience was needed. Its first-read proof ended within the 60 minutes after which release-5 read again, and the whole run took 64 minutes against release-5's 92. The time that the command prints for each check was also lower for most checks: ``rtl`` 3,023 s against 4,408 s, ``ir`` 3,827 s against 5,533 s. Why release-5 ran slower, and whether its second read followed a time-out, is not known, since the check's outputs do not say. What this run shows is that the release bars pass on eco-16 at this commit.
