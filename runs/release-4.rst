release-4: --release on eco-16 beside the clean build
=====================================================

``signoff run signoff/brx.toml --release -j 4 --out /var/cache/brx/rel-probe`` at nice 10, in the project's checkout at commit ``afaefd8`` (``7ef3993`` with a change to one document), on the build of eco-16 that signoff-16 signed off, from 16:16 to 18:37. The clean checkout of signoff-17 ran its flow beside it at normal priority, with 4 threads for synthesis to the tree stage and 12 for routing, so the machine's 15 cores were busy throughout.

::

   SIGNOFF FAIL brx (not signed off): 31 passed; failed: rtl; not applicable: levels, faults

Every other check passed, with the figures of signoff-16. The lock passes, nothing is pending, and the record check (17 items) finds each figure of ``runs/signoff.csv`` in this run, equal to the recorded value. The result lines are in ``release-4/signoff.txt``.

``rtl`` failed on two items::

   fail registers: 423 of 12333 registers' next states differ from the RTL
   fail macros: 4 of 1994 macro inputs differ from the RTL: u_acq.g_pipe[1].u_pipe.u_work.g_512x32.u_macro/A_CLK, ...
   note: 28 registers of the RTL have no partner
   note: 2 registers of the final netlist have no partner: u_acq.g_pipe[0].u_clock_gate.u_cell_sram_8, ...

The check's folder shows two reads of the RTL. The first (``read_slang-written``) was written at 16:18, and a second (``read_slang-optimised``, with ``synth -run coarse:fine`` and ``opt -full``) at 17:59. The proof then ran with a conflict limit of 100 (``abc.log``). Its ``points.txt`` lists 363 unmatched registers, 60 that differ, 59 undecided and the clock pins of the four SRAM macros of the acquisition pipes, whose clock gates have no partner. In signoff-16, on the same netlist and RTL, the check proved all 12,387 registers and 1,994 macro inputs equal from the first read in 50 minutes, with a conflict limit of 3000.

The first read took over 100 minutes here against 50 minutes in signoff-16, where the check ran beside the own checks alone. The check was therefore run again alone on the same build (below).

Not run: ``--release`` on the clean checkout's build, which has not reached its sign-off (signoff-17).

``rtl`` alone
-------------

``signoff run signoff/brx.toml --only rtl -j 2 --out /var/cache/brx/rtl-alone`` at normal priority on the same build, from 18:38, beside the clean checkout's first ECO round.

::

   PASS  rtl          6 of 6 items passed, 746 s

The check proved every point from the first read in 12.5 minutes, with a conflict limit of 3000, and ``points.txt`` is empty. So eco-16's netlist matches the RTL, and release-4's failure came from the run's conditions, not from the layout. A ``--release`` run must have the machine to itself, or at least no routing beside it. It runs again on the clean checkout's build once its sign-off has passed.

release-5 ran ``--release`` again on the clean checkout's build, with the machine to itself, and ``rtl`` failed the same way. So the load beside this run does not explain the failure on its own (runs/release-5.rst).
