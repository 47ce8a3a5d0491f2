pad-1: the mend step with SRAM clock padding, on the routed layout before the ECO rounds
=========================================================================================

Why
---

In release 1.4 (eco-16) the core tree's SRAM clock pins arrive at 1.390 to 2.045 ns at slow and its registers at 2.186 to 2.639 ns, so the skew over every sink is 1.249 ns against the limit of 0.6 ns (signoff-17, own checks). ``make signoff`` therefore ends with status 2 on the own check ``clock_trees_slow``. The pins are early because the tree stage hangs them on buffers of their own one stage above the taps (Floorplan, Planned core tree), which was meant to give the read paths time.

The read paths do not need it. On the tree-stage database of the build below (``base/4_cts.odb``, clock wires estimated on Metal4, as the tree stage does), ``scripts/report_sram_paths.tcl`` gives every SRAM's read paths 1.12 to 2.80 ns of setup slack at slow (``pad-1/cts_sram_slow.txt``). The new ``sram`` session, run on that database with the same estimate in place of a SPEF, chose chains of 2 to 8 buffers (``pad-1/mend_list_tree_stage.txt``); with them put in, the pins arrive at 2.29 to 2.38 ns and the read paths keep 0.72 to 2.25 ns (``pad-1/cts_sram_pad_slow.txt``). The macros' clock-to-output at slow is 6.38 to 6.69 ns for the single-port and 6.56 to 6.86 ns for the two-port 512x32 in the kit's Liberty, less than the 6.7 to 7.04 ns that the Specification (SRAM read) allowed for. The cost is hold at the SRAM inputs at fast: with the chains, 71 SRAM inputs of that database come under 0.01 ns, the worst at -0.224 ns, against none and +0.032 ns without (``pad-1/cts_sram_fast.txt``, ``cts_sram_pad_fast.txt``).

What changed
------------

The mend step gains a first session at slow (``BRX_MEND_CHECKS=sram``, ``flow/eco_mend_find.tcl``) and a file of procedures that it and ``flow/eco_mend.tcl`` share (``flow/eco_mend_pad.tcl``). The session takes the latest core register's arrival and puts ``sg13g2_buf_2`` cells, one at a time with timing after each, between each cell that drives SRAM clock pins and its pins, until the earliest pin is within 0.40 ns of that register. The sessions after it apply the chains before timing. The hold sessions give a pin under -0.20 ns two delay cells instead of one.

How it ran
----------

``make eco`` in the project's checkout at ``9161826``, with ``build`` a link to an empty folder, rebuilt every stage to the second ECO round from 06:10 to 11:37, at the flow's pinned thread counts; its stage inputs are eco-16's. The trial took the routed database of that build (``base/6_final.odb``, whose stage inputs are eco-16's) and the sign-off extraction that the first ECO round had made of it (``build/eco_1_parasitics``), and ran the mend step's five sessions and ``flow/eco_mend.tcl`` on them in a variant of its own, ``pad_trial``, on 3 threads beside the ECO rounds, from 09:00. The first attempt, from 08:48, stopped in ``flow/eco_mend.tcl`` on the resize of ``u_acq/g_pipe[0].u_pipe.u_dechirp/_06796_``, whose bracket the database escapes; the step now finds that cell by the timer's name. So it judges the step on a layout whose hold and setup the ECO rounds have not yet repaired: the base layout has hold misses of its own in ``shift`` and its latest register at 2.719 ns, which the rounds bring down.

Finding sessions (``pad-1/mend_find.txt``)
------------------------------------------

- ``sram`` at slow: latest core register 2.719 ns, so every SRAM clock pin is to arrive at 2.319 ns or later. Nine chains of 3 to 10 buffers, 68 in all, take the pins from 1.407 to 2.065 ns to 2.325 to 2.413 ns, with the chains' own nets not extracted.
- ``slew`` at typical: the two leaf buffers of eco-16 (``clkbuf_leaf_40_core_tap_10_net`` at 0.158 ns, ``clkbuf_leaf_49_core_tap_9_net`` at 0.190 ns). No SRAM clock pin is over 0.14 ns.
- ``setup`` and ``insertion`` at slow, with the chains: setup from -0.099 ns to +0.098 ns with 10 cells sized, no endpoint under 0 ns, so no read path is left short; the five padded leaves of lane 2's band sized for insertion.
- ``hold`` at fast: 202 SRAM inputs under 0.01 ns in ``func``, the same 202 and 40 lane-band registers in ``shift`` (the base layout's own misses, which the ECO rounds repair), worst -0.285 ns. 30 pins got two delay cells, 15 of them SRAM inputs, 272 delay cells in all.

Mend
----

357 cells sized or added, 297 placed with no failure, 620 nets touched. Detailed routing went from 4,150 violations to 0 in five iterations; 9 antenna violations, repaired, and 221 violations to 0 in four iterations; then 9 non-default-rule nets in pieces (trunk nets and two fanout splits), routed again.

The trial's routing of those nine nets was still running at 12:01, when the record was written, and its layout was not extracted or timed.

The mend step on the second round's layout
------------------------------------------

Once the build's second round had ended, ``make mend`` ran on its layout from 11:38, with the step as committed in ``9f3c34e``, on the flow's 12 threads. Its finding sessions (``pad-1/mend_find_eco.txt``, ``mend_list_eco_pad_resize.txt``):

- ``sram`` at slow: latest core register 2.707 ns, target 2.307 ns. Nine chains of 3 to 10 buffers, 67 in all, take the SRAM clock pins from 1.389 to 2.045 ns to 2.308 to 2.394 ns on the session's estimate. The latest register is that of a leaf buffer that the ``slew`` session then sizes up: eco-16's registers, with the same sizes, end at 2.186 to 2.639 ns (signoff-17), so the padded pins lie inside the registers' range.
- ``slew``, ``setup`` and ``insertion``: the same twelve cells as eco-16's mend step, with the same figures (setup at slow from -0.035 ns to +0.236 ns, no endpoint under 0 ns), so the chains leave no read path under the margin.
- ``hold`` at fast: the same 195 SRAM inputs in ``func`` and in ``shift``, worst -0.284 ns, 15 of them under -0.20 ns; 210 delay cells. No other pin.

``flow/eco_mend.tcl`` had started its routing when the record was written, and this session ended before the step could finish; its stamp was not written, so ``make`` runs it again.

Not in this run
---------------

An extraction of either layout with the chains, and so the skew over every sink that the own check would measure; the final report and GDS; views; the whole sign-off. ``[frozen]`` ``except`` now names the chains and the nine macros in the form in which the check named eco-16's changes, but no ``frozen`` check has run on a layout with the chains.
