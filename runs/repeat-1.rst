repeat-1: which steps repeat, and why detailed placement did not
================================================================

Probes on saved databases of one build, each step run again from the same input with ``scripts/repeat_step.sh`` under changed conditions, and the output databases compared by MD5. The input databases come from a clean checkout of ``7775cc3`` (``make final``, build A). The machine has 15 cores and 47 GB. Build A's detailed routing ran beside every probe below, on 12 threads, so each probe also ran under load. Build A was stopped in its detailed routing. OpenROAD 26Q2.

The conditions are the plain run, the same run with 333 more bytes in the environment (``PAD``), which moves the heap addresses as a checkout at a longer path does, and a run with address-space randomization off (``setarch -R``).

Cause
-----

``flow/regions.tcl`` collects the read registers at each SRAM and made the SRAM's region group of them with ``lsort -unique`` over the cells' object handles. A handle spells the cell's heap address, so the group's member order followed the address layout, and the detailed placer's result follows the member order. A session that prints the groups after ``flow/regions.tcl`` on the same placed database gave one member order for two plain runs, another with ``PAD`` and a third with ``setarch -R``. The membership was the same each time. The registers are now sorted by name.

Results
-------

.. list-table:: Output databases of repeated steps
   :header-rows: 1

   * - Step, input
     - Flow
     - Condition
     - Result
   * - detailed placement (3_5), build A's ``3_4_place_resized.odb``
     - ``7775cc3``
     - plain, ``PAD``, ``setarch -R``
     - three different databases. Displacement 286,998.7 um plain and without randomization, 287,000.7 um with ``PAD`` (route-7's figure)
   * - detailed placement (3_5), same input
     - registers sorted by name
     - plain, ``PAD``, ``setarch -R``, 1 thread, 8 threads (4 in the flow)
     - one database (``7f3c53c1``), 286,998.7 um, five runs side by side
   * - tree stage (4_1), build A's ``3_place.odb``
     - ``7775cc3`` (the tree stage's scripts are unchanged)
     - plain, ``PAD``, ``setarch -R``
     - one database (``adc1c795``), equal to build A's own
   * - global routing (5_1), build A's ``4_cts.odb``, 12 threads
     - same
     - plain, ``PAD``, ``setarch -R``, three side by side with build A's routing (48 threads on 15 cores)
     - one database (``d9170433``), equal to build A's own

   * - detailed routing (5_2), build A's ``5_1_grt.odb``, 12 threads
     - same
     - plain (build A's own run) and ``PAD``, side by side with each other and with the two release builds' global routing (up to 48 threads on 15 cores)
     - not compared to the end: both were stopped after 63 and 48 minutes to give the cores to the release builds. Up to there the two logs agree line for line (80 lines of progress and violation counts: the main routing to 0 violations and the first antenna round's iterations)

Each detailed placement took 13 s, each tree stage 2.8 minutes and each global routing 10.7 minutes under that load (5.0 minutes alone in build A).

This explains the records. Route-7 was placed in another checkout, whose environment differed, and gave 287,000.7 um (signoff-8). The repeats in signoff-8 and rebuild-1 that gave route-6's 286,998.7 um each had a placement database of their own, and equal displacement does not mean equal databases: the plain run and the ``setarch -R`` run above give the same figure from different databases. Everything after detailed placement then followed the placement.

Two clean checkouts of ``8ac42ac``, which holds the fix, then built byte-identical databases from synthesis through both ECO rounds, side by side and at paths of different length (signoff-12, rebuild-2). That covers detailed routing, whose probe here was stopped early.
