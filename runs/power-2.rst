power-2: power of release 1.3's sized clock network (eco-13) by tree, level and cell
====================================================================================

The power check of signoff-13's whole sign-off run (``make signoff`` in a clean checkout of ``8b68847``, views of ``2d8a6aa``), on eco-13, the layout of release 1.3's sized clock tree after both ECO rounds and before the mend step. As in power-1, the check simulates the default workload (``+case=workload``, whole run) on the final netlist and reports power at the typical corner. It passed its 7 items. The bench and the workload case are those of power-1, unchanged.

.. list-table:: Power check figures, release 1.2 (power-1, eco-11) and release 1.3 (power-2, eco-13)
   :header-rows: 1

   * - Figure
     - 1.2 (mW)
     - 1.3 (mW)
     - Change (mW)
   * - power_mw
     - 75.701
     - 54.312
     - -21.389
   * - clock_power_mw
     - 38.025
     - 16.910
     - -21.115
   * - sequential_power_mw
     - 30.789
     - 30.536
     - -0.253
   * - combinational_power_mw
     - 5.244
     - 5.223
     - -0.021
   * - macro_power_mw
     - 1.643
     - 1.643
     - 0.000
   * - internal_power_mw
     - 59.404
     - 41.371
     - -18.033
   * - switching_power_mw
     - 16.272
     - 12.919
     - -3.353
   * - leakage_power_mw
     - 0.025
     - 0.022
     - -0.003

The clock network takes 16.910 mW, 44.5% of release 1.2's 38.025 mW and under the specification's 19.0 mW (Specification, Power); the sign-off's goal on ``clock_power_mw`` passes. The block as a whole comes down by 21.389 mW, 0.274 mW more than the clock network, as the specification asks. The workload takes 1,216.6 uJ in its 22.40 ms, against 1,695.8 uJ.

``scripts/clock_power.py`` on the check's ``power/instances.tsv`` and eco-13's final netlist (``power-2/clock_power.txt``) gives 16.9101 mW over 3,108 cells of the check's clock group, equal to the check's figure, and the four cells of the scan clock's feed at 0 mW beside them.

.. list-table:: Clock network by level, release 1.2 (power-1) and release 1.3 (power-2)
   :header-rows: 1

   * - Level
     - Cells 1.2
     - Cells 1.3
     - Area 1.2 (um2)
     - Area 1.3 (um2)
     - Power 1.2 (mW)
     - Power 1.3 (mW)
   * - Clock muxes
     - 5
     - 5
     - 100
     - 100
     - 0.02
     - 0.01
   * - Trunk and drops
     - 22
     - 22
     - 998
     - 998
     - 0.76
     - 0.79
   * - Taps
     - 20
     - 20
     - 907
     - 907
     - 0.57
     - 0.44
   * - Builder's branches
     - 616
     - 896
     - 27,942
     - 16,504
     - 10.04
     - 5.38
   * - Clock gates and copies
     - 121
     - 121
     - 3,732
     - 3,732
     - 0.23
     - 0.22
   * - Leaf buffers
     - 2,015
     - 2,037
     - 91,400
     - 36,459
     - 21.18
     - 10.04
   * - Delay buffers
     - 190
     - 0
     - 8,618
     - 0
     - 3.68
     - 0.00
   * - Dummy loads
     - 803
     - 0
     - 12,269
     - 0
     - 1.41
     - 0.00
   * - SRAM clock buffers
     - 7
     - 7
     - 318
     - 102
     - 0.13
     - 0.04
   * - Scan clock feed
     - 4
     - 4
     - 45
     - 45
     - 0.00
     - 0.00
   * - All
     - 3,803
     - 3,112
     - 146,330
     - 58,846
     - 38.02
     - 16.91

Of the 3,112 cells, 42 are ``sg13g2_buf_16`` (the trunk, drops and taps, 1,905 um2, 1.22 mW), 1,348 ``buf_8`` (the builder's roots and tree buffers and the fanout splits, 7.08 mW), 1,256 ``buf_4`` (leaves and SRAM buffers, 7.67 mW) and 339 ``buf_2`` (padding, 0.70 mW). The leaf level, 2,037 cells, fell from 21.18 to 10.04 mW, and the builder's branches from 10.04 to 5.38 mW with 896 cells against 616, since the builder now builds its trees from smaller cells with more levels. The 190 delay buffers (3.68 mW) and 803 dummy loads (1.41 mW) are gone. The core tree takes 16.15 mW and the four lane trees 0.15 to 0.23 mW each.

The clock network's internal power fell from 26.24 to 8.45 mW and its switching power from 11.78 to 8.46 mW. The switching power of the leaves' nets, which drive the same flops over about the same wires, changes least.

The mend step (signoff-14) sizes four of these leaf buffers up to ``sg13g2_buf_8`` and adds one delay cell on a data pin; the power check of the mended layout is part of signoff-14.
