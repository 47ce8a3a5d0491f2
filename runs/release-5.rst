release-5: --release on signoff-17's build
==========================================

``signoff run signoff/brx.toml --release -j 12`` at commit ``a33c384``, in signoff-17's clean checkout (``git pull`` from ``7ef3993``, which brought only edits to documents and run records), on signoff-17's build, from 00:59 to 02:31 on the 15-core machine. Nothing else ran beside it, apart from one attempt at ``--only rtl --release``, which the command refused at once ("a release runs every check: drop --only"). No stage ran again: ``make -n views`` at this commit printed only the target's message, since every stage key of the build is that of this commit. So the layout is eco-16. signoff-17's own output was copied aside before this run emptied the folder.

::

   SIGNOFF FAIL brx (not signed off): 31 passed; failed: rtl; not applicable: levels, faults

Every other check passed, with signoff-17's figures, with three exceptions. Coverage and mutants count the design's own bench alone at a release: 98.1% of lines, 97.0% of branches and 86.7% of mutants over all modules. The bench's simulation time was 251.6 s. The lock passes, nothing is pending, and the record check (17 items) finds each figure of ``runs/signoff.csv`` in this run equal to the recorded value. The rebuilt check finds the committed views equal to the built ones. The result lines are in ``release-5/signoff.txt``.

``rtl`` failed on the same two items as in release-4, with the same counts::

   fail registers: 423 of 12333 registers' next states differ from the RTL
   fail macros: 4 of 1994 macro inputs differ from the RTL: u_acq.g_pipe[1].u_pipe.u_work.g_512x32.u_macro/A_CLK, ...
   note: 28 registers of the RTL have no partner
   note: 2 registers of the final netlist have no partner: u_acq.g_pipe[0].u_clock_gate.u_cell_sram_8, ...

The check's folder shows the same course as in release-4:

- The first read of the RTL (``read_slang-written``) was written at 01:02.
- No proof result followed it. At 02:03 a second, optimised read (``read_slang-optimised``) was written.
- The proof then ran with a conflict limit of 100 (``abc.log``). Its ``points.txt`` lists the unmatched and differing registers and the clock pins of the four SRAM macros of the acquisition pipes.

In signoff-17, on the same build and the same RTL, the first read's script was the same file. There the check proved every point from that read, ending at 00:21 (49 minutes after the read), with a conflict limit of 3000 and an empty ``points.txt``. In release-4's second part, ``--only rtl -j 2`` alone on the same netlist did the same in 12.5 minutes.

So release-4's reading, that the failure came from the routing that ran beside it, does not hold: this run had the machine to itself and failed the same way. What the runs show:

- In signoff-16, signoff-17 and the ``--only rtl`` run, all without ``--release``, the check passed on this netlist.
- It has failed in both ``--release`` runs, each time after more than 60 minutes on the first read, and then on the second read with the low conflict limit.
- The other checks of this run also took 25% to 45% longer than in signoff-17 (``equiv`` 2,935 s against 2,016 s, ``lvs`` 3,716 s against 2,914 s).

Which of these the change of read follows, a time limit or something that ``--release`` sets, is not known: the check's outputs do not say why it read the RTL a second time. After this run, ``signoff run signoff/brx.toml --only rtl --seed 2 -j 2 --out /var/cache/brx/rtl-seed2`` ran alone on the same build, from 02:32. It passed 6 of 6 in 848 s from the first read, with an empty ``points.txt`` (``release-5/rtl_seed2.txt``). So another draw of sampled points does not bring on the second read.

A longer ``patience`` has not been tried. Neither has a run of the check on its own under ``--release``, since a release run refuses ``--only``. eco-16 is therefore not a release.

release-6 ran ``--release`` on the same build at ``patience = 8`` (runs/release-6.rst). There ``rtl`` proved every point from its first read, 47 minutes after it, and the run gave SIGNOFF PASS.
