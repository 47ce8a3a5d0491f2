signoff-19: make signoff with the SRAM clock chains and hold found at every corner
==================================================================================

The mend step as committed in ``c2f9cc5``, on the build folder of runs pad-1 and signoff-18, whose stages through the second ECO round had been rebuilt from an empty folder with eco-16's stage inputs. ``make views`` ran the mend step from 14:54 to 16:05 and the views to 16:23, at the flow's pinned thread counts; the sign-off of signoff-18 ran beside the first 10 minutes of the mend step at nice 19. The two Liberty views that changed were then committed (``views/``), and ``make signoff`` in the project's checkout at that commit ran the sign-off with the own checks beside it, from 16:26 to 17:37, with nothing else running. The result lines are in ``signoff-19/signoff.txt``.

Result
------

::

   SIGNOFF FAIL brx (not signed off): 30 passed; failed: rtl; not applicable: levels, faults, record
   own checks: all passed

``make signoff`` ended with status 2, on the ``rtl`` check alone.

The ``rtl`` check
-----------------

Every other check passed, ``slack`` (36 of 36) and ``rebuilt`` (4 of 4) among them, and so did every own check. ``rtl`` read the RTL at 16:27 and was still proving from that first read at 17:25, 58 minutes later, beside the other checks; it then made its second, optimised read of the RTL, as in release-4 and release-5, and from that read left points unproved (``signoff-19/rtl_points.txt``): 363 registers unmatched, 59 undecided, 60 differing, and the four clock pins of the two acquisition pipes' work memories, which the clock gate copies ``u_cell_sram_7`` and ``u_cell_sram_8`` drive, unmatched. In signoff-18, on the same build with 210 delay cells in place of 316, the check proved every point from its first read and passed in 2,602 s. The first read's proof took 12.5 minutes alone and 43 to 49 minutes beside the other checks in earlier runs, so it has run past its time-out under load, and the configuration's ``patience`` is now 16 instead of 8. What made it slower here than in signoff-18 was not traced.

With ``patience`` at 16, ``signoff run --only rtl -j 4`` with its own ``--out`` on this layout, from 17:37 beside the next ``make signoff``, proved every point from its first read and passed, 6 of 6 items, in 1,106 s (``signoff-19/rtl_only.txt``). It is a partial run and signs nothing off.

Mend step
---------

Its finding sessions (``signoff-19/mend_find.txt``):

- ``sram`` at slow: latest core register 2.707 ns, target 2.307 ns; nine chains of 3 to 10 buffers, 67 in all, take the SRAM clock pins from 1.389 to 2.045 ns to 2.308 to 2.394 ns on the session's estimate, as in signoff-18.
- ``slew``, ``setup`` and ``insertion``: the same twelve cells as eco-16 and signoff-18; setup at slow from -0.035 ns to +0.236 ns on the session's estimate.
- ``hold`` at slow, typical and fast in each mode: 224, 242 and 293 pins, the same in ``func`` and ``shift``, every one an SRAM input; 293 pins in all, 23 of them with two cells, 316 ``sg13g2_dlygate4sd3_1``. The worst before the cells, ``B_DIN[27]`` of ``u_acq/g_pipe[1]``'s work memory, was -0.618 ns at slow, -0.392 ns at typical and -0.284 ns at fast.

``flow/eco_mend.tcl`` sized or added 395 cells and touched 705 nets. Detailed routing went from 2,922 violations to 0 in five iterations; an antenna round (3 nets) from 80 to 0; 11 non-default-rule nets in pieces were routed again whole, from 189 violations to 0, and none was left in pieces.

Figures
-------

.. list-table:: Figures of signoff-19
   :header-rows: 1

   * - Item
     - Figure
   * - setup in ``func`` at slow, typical, fast
     - +0.234, +2.070, +2.845 ns
   * - setup in ``shift`` at slow
     - +17.050 ns
   * - hold in ``func`` at fast, slow, typical; in ``shift`` at fast
     - +0.008, +0.049, +0.028 ns; +0.008 ns (SRAM input ``A_ADDR[7]`` of ``u_edet/u_snapshot_b`` at each)
   * - worst clock pin slew, the sign-off's ``clock_slew_ps``
     - 140.0 ps (limit 150 at typical)
   * - core tree at slow and fast, over every sink (own check, extracted)
     - 2.186 to 2.638 ns, skew 0.452 ns (limit 0.6 ns), insertion 2.638 ns (limit 2.7 ns); 0.910 to 1.088 ns, skew 0.177 ns
   * - SRAM clock pins at slow and fast
     - 2.409 to 2.554 ns; 1.016 to 1.071 ns
   * - lane trees, largest insertion and skew at slow; at fast
     - 1.428 and 0.285 ns; 0.570 and 0.101 ns
   * - Gray buses, largest spread and slowest bit at slow; at fast
     - 0.628 and 1.291 ns; 0.269 and 0.519 ns
   * - deskew latency, last marker to channelizer
     - at most 10 core cycles
   * - power on the workload, typical; clock network
     - 54.38 mW; 16.82 mW (goal at most 19.0 mW)
   * - static IR drop
     - 0.051%
   * - routing
     - 761,846 vias, 5,428,569 um of wire, 0 DRC markers, LVS clean
   * - utilization of the core; placed cells
     - 59.1%; 110,331
   * - ``frozen`` against the routed layout before the ECO rounds
     - 631 cells added, 30 resized, 20 moved, 4,366 nets rerouted; pass
   * - coverage, mutants
     - 98.2% of lines and 97.2% of branches; mutants killed 90.0% over all modules and in control logic
   * - bench
     - 20 of 20 items, the bench's runs 163.4 s

Hold at the SRAM inputs
-----------------------

On this layout's sign-off extraction (``signoff-19/sram_hold.txt``, from ``runs/signoff-18/query_sram.tcl``) no SRAM input is under 0 ns of hold at any corner in ``func``. The worst is ``A_ADDR[7]`` of ``u_edet/u_snapshot_b`` at every corner: +0.049 ns at slow, +0.028 ns at typical and +0.008 ns at fast. At fast 25 SRAM inputs are under 0.05 ns. The sessions did not name ``A_ADDR[7]``: on their estimate it stood above the margin of 0.07 ns at fast, and routed it lost more than the chains' wires alone measured in signoff-18. So the fast corner's hold at the SRAM inputs is met with 8 ps to spare, against 52 ps in eco-16 (signoff-17); this is listed in the README as a weakness.

The SRAM clock pins arrive at 2.409 to 2.554 ns at slow, 1.514 to 1.596 ns at typical and 1.016 to 1.071 ns at fast, 0.01 to 0.03 ns later than in signoff-18; the delay cells took 0.546 to 0.743 ns at slow, 0.344 to 0.455 ns at typical and 0.235 to 0.297 ns at fast.

Pictures
--------

``signoff-19/layout.jpg`` and ``layout_small.jpg`` are the flow's picture of the final layout (``reports/.../eco_mend/final_all``), scaled down. The chains and delay cells lie at the SRAMs' pin edges and are too small to see at this scale; the layout is otherwise eco-16's.
