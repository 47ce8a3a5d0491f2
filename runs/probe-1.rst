probe-1: why the second ECO round took the path memory's A_DIN[52] as repaired
=================================================================================

A probe of design review C7, in signoff-15's checkout and build (commit ``89ca483``), after release-3, from 08:27 to 08:41 beside a CI run. The first try stopped at its first net report, on a net name that ``report_net`` does not take; the second ran through. The second ECO round's session was run again on its own input: ``eco_1/6_final.odb`` and its SDC as ``6_eco_in.odb`` and ``6_eco_in.sdc`` of a scratch flow variant, with the sign-off extraction of that layout (``build/eco_parasitics/parasitics``), at 12 threads. The script was ``flow/eco.tcl`` up to its ``repair_timing_helper`` (its first 262 lines), followed by ``probe-1/probe_tail.tcl``: it reports the hold path through ``A_DIN[52]`` at the fast corner with the nets of ``A_DIN[52]`` and ``A_CLK``, runs the round's ``repair_timing_helper``, reports again, reads the extraction again as the round does at its start, and reports a third time. Nothing was written back; the scratch variant is not part of the build. Excerpts of its log are in ``probe-1/log_excerpt.txt``.

The round repeated itself: 3 fanout buffers in repair_design, 3 SRAM input drivers, 2 cells resized and 2 pins swapped for setup, 8 hold endpoints found and 5 hold buffers inserted, none of them on ``A_DIN[52]``'s net (``u_demod/u_vit/decisions[52]``), as in signoff-15's second round.

.. list-table:: Hold at ``A_DIN[52]``, fast corner, ``core_clk``
   :header-rows: 1

   * - Point
     - Wire capacitance of ``decisions[52]`` (pF)
     - Clock-to-output of the launch flop, slew at ``A_DIN[52]`` (ns)
     - Library hold time (ns)
     - Slack (ns)
   * - before ``repair_timing``, extracted
     - 0.0192
     - 0.1659, 0.106
     - 0.3307
     - -0.0128
   * - after ``repair_timing``
     - 0.0435
     - 0.2047, 0.188
     - 0.2629
     - +0.1016
   * - extraction read again
     - 0.0192
     - 0.1659, 0.106
     - 0.3307
     - -0.0128

The net's connections are the same at all three points (the flop's ``Q``, ``A_DIN[52]``, the scan input of ``decisions[62]``, an antenna cell), and the clock side is unchanged. ``repair_timing`` left the net with a placement estimate of its wire, 2.3 times the extracted capacitance, in place of the extracted one, although it kept no change on it. The slower data edge gives 0.039 ns more clock-to-output and 0.008 ns more wire delay, and lowers the macro's hold requirement by 0.068 ns, since that depends on the data slew. So the round read +0.10 ns where the layout has -0.013 ns, reported every endpoint at +0.050 ns or more, and left the pin as it was. Read again, the extraction gives the sign-off's figure.

This is the cause of C7: repair works on nets that it then leaves unchanged, and they keep estimated parasitics in the round's timing. Which nets repair touches that way was not listed, so other endpoints may read better in the rounds than at sign-off. The mend step catches such a pin for hold at fast, from a fresh extraction, one corner and mode a session, and the sign-off checks every corner. Reading the extraction again after repair for the nets that repair did not change, and repairing what then fails, would remove the cause inside the round; that changes the flow and the layout, and is left to the next change.
