power-1: power of release 1.2 (eco-11) by tree, level and cell
=============================================================

``signoff run signoff/brx.toml --only power`` with its own output folder, at commit ``8dcfce2`` on the layout of eco-11 (release 1.2, built by signoff-12), on 15 cores with the tree-stage trials of the clock plan beside it. The check simulates the default workload (``+case=workload``, whole run) on the final netlist and reports power at the typical corner. It passed its 7 items in 894 s.

.. list-table:: Power check figures
   :header-rows: 1

   * - Figure
     - mW
   * - power_mw
     - 75.701
   * - clock_power_mw
     - 38.025
   * - sequential_power_mw
     - 30.789
   * - combinational_power_mw
     - 5.244
   * - macro_power_mw
     - 1.643
   * - internal_power_mw
     - 59.404
   * - switching_power_mw
     - 16.272
   * - leakage_power_mw
     - 0.025

The workload lasts 22.40 ms and takes 1,695.8 uJ. Half of the power is the clock network, and most of the sequential figure is the flops' own clock pins.

``scripts/clock_power.py`` reads the check's ``power/instances.tsv`` and the final netlist, traces each clock from its mux and splits the network by tree, level and cell (``power-1/clock_power.txt``). Its total, 38.025 mW over 3,803 cells, equals the check's clock figure. The four buffers of the scan clock's feed do not toggle in the workload and lie outside the check's clock group.

.. list-table:: Clock network of eco-11 by level
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Power (mW)
   * - Clock muxes
     - 5
     - 100
     - 0.02
   * - Trunk and drops
     - 22
     - 998
     - 0.76
   * - Taps
     - 20
     - 907
     - 0.57
   * - Builder's branches
     - 616
     - 27,942
     - 10.04
   * - Clock gates and copies
     - 121
     - 3,732
     - 0.23
   * - Leaf buffers
     - 2,015
     - 91,400
     - 21.18
   * - Delay buffers
     - 190
     - 8,618
     - 3.68
   * - Dummy loads
     - 803
     - 12,269
     - 1.41
   * - SRAM clock buffers
     - 7
     - 318
     - 0.13
   * - Scan clock feed
     - 4
     - 45
     - 0.00
   * - All
     - 3,803
     - 146,330
     - 38.02

3,014 of the cells are ``sg13g2_buf_16`` (136,715 um2, 37.35 mW). The core tree takes 37.08 mW and the four lane trees 0.21 to 0.28 mW each. A leaf buffer drives eight flops, about 40 fF, and spends most of its power inside the cell: the leaf level's internal power is 15.39 mW against 5.78 mW of switching. The 803 dummy loads drive nothing and are all inverters and buffers of the builder.
