eco-15: functional ECO of the reject rule on eco-14 (release 1.4)
====================================================================

The stages of ``make patch``, ``make func_place`` and ``make func_route`` were run by their recipes' commands in the project's own build folder, on eco-14 (the build of signoff-15, ``eco_mend/6_final.odb`` with MD5 ``1bff9c50...``) and on the synthesis of the patched copy (``make eco_synth``, 86,504 cells in the cell count), at 12 threads for placement and routing. The stamps of those stages were then set for the committed inputs, and ``make eco_signoff`` wrote the views and ran the sign-off from there. A clean checkout has not yet built these stages through the Makefile.

Cause
-----

Release 1.3's reject rule accepted up to 125 of 1,000 noise-only snapshots at small ``RATE_STEP`` and every one at a noise estimate of 0 (Verification, Known limits of release 1.3). The new rule (Specification, False acquisitions) changes the next state of one register, ``u_acq/result_reject``. Its fan-in cone in the new synthesis is 525 cells: the 5 x S sum, two 33-bit comparisons and the deliver enable, which the cone copies from ``u_chan``'s frame tick and ``u_acq``'s tick count.

Patch
-----

::

   cone: 1 registers, 525 cells, 525 nets, 81 nets from outside, 12466 registers in the new netlist
   patch: 0 flops removed
   patch: u_acq/result_reject$_DFFE_PN0P_/D driven by the new cone
   patch: 525 cells and 525 nets added
   patch: 60 dead gates and 0 of their antenna diodes swept
   patch: 104 nets whose pins changed
   PASS  equiv        6 of 6 items passed, 73 s

The scan chains traced after the patch equal eco-14's list. ``runs/eco-15/patch_cells.png`` shows the new cells in red and the swept gates in blue: most stand under the tiles beside the noise sum and the peak registers, and a line of them follows the copied frame tick from ``u_chan`` in the centre of the logic band.

Placement and routing
---------------------

The largest legalizing move was 43.1 um. Repair found nothing to do on the new nets. With eco-14's extraction on the nets that the patch left alone, read again after repair:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup (slow)
     - Hold
   * - into ``result_reject`` through the cone
     - +2.661 ns (core_clk)
     - +0.229 ns
   * - scan hops whose nets changed
     - 
     - +0.101 ns at worst (``u_peak.noise_sum[5]/SCD``)
   * - whole design, both modes
     - +0.061 ns
     - +0.039 ns

Routing rerouted 629 nets (104 changed, 525 new) and inserted one antenna diode. The first routing attempt left the 525 new nets without a wire, because the incremental global router only routes nets that exist when its session begins or are made in it; the route script now makes each such net again under its own name, and a check after routing routes any net still without a wire. Ten trunk nets with a non-default rule came out in pieces and were routed whole in one more round, as in the ECO rounds.

.. list-table:: ECO run time against a full build
   :header-rows: 1

   * - Stage
     - Took
   * - synthesis of the patched copy
     - about 2 min
   * - cone, patch and ``equiv``
     - about 3 min
   * - placement and repair
     - 4 min
   * - routing
     - 17 min
   * - final report and GDS
     - 5 min
   * - the ECO in all
     - about 31 min, against 2 h 39 min from synthesis to the mend step of eco-14 in signoff-15

The layout is ``runs/eco-15/layout_small.jpg``.

Sign-off
--------

``make eco_signoff`` in the project's build folder, from 13:00, on the 15-core machine with a clean-checkout build of release 1.3 held stopped beside it::

   FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -1.5849 ns (at least 0), u_acq/u_peak.noise_sum[8]$_DFFE_PN0P_/Q to u_acq/result_reject$_DFFE_PN0P_/D; 2 of 25365 endpoints miss
   FAIL  goals        setup_slack_func_slow_1p08V_125C_ns: -1.5849 (at least 0.061)
   SIGNOFF FAIL brx_eco (not signed off): 28 passed; failed: slack, rebuilt, goals
   own checks: all passed

The full result lines are in ``eco-15/signoff.txt`` and the worst paths in ``eco-15/paths/``. ``rebuilt`` failed only because ``eco/views/`` was written after the check had read it. ``equiv``, ``rtl``, ``frozen`` (525 cells added, 60 removed, none resized or moved, 979 nets rerouted), DRC, LVS, IR drop, hold (+0.048 ns at fast in both modes), clock slew (125.2 ps at typical), coverage, mutants (90% and 90%) and every own check pass. Power is 54.35 mW against release 1.3's 54.34 mW, with the clock network at 16.95 mW.

Cause of the miss: the cone's minimum-size gates drive 15 to 50 fF of routed wire at slow (``eco_func_117`` to ``eco_func_222``, 0.27 to 0.46 ns a stage), where the placement step's estimates read +2.661 ns. The placement step repairs slew, capacitance and hold on the new nets but not setup. The next attempt adds setup repair on the new nets only and keeps the cone's cells closer together; it is the first of the ECO's attempts and is recorded as missed.
