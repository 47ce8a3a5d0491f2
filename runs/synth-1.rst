First synthesis of the full design
==================================

The whole RTL was synthesized flat with ABC in area mode (``make synth``, netlist ``1_2_yosys.v``), at commit ``68f01b6`` with ``ACQ_PIPES`` = 2. The count below is the flow's own (``flow/cell_count.tcl`` on ``1_synth.odb``), before scan, the clock tree and repair.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_acq`` (two pipes)
     - 28,543
     - 347,875
   * - ``u_chan``
     - 10,896
     - 139,036
   * - ``u_demod`` without ``u_vit``
     - 11,755
     - 230,940
   * - ``u_vit`` without its add-compare-select
     - 2,332
     - 90,098
   * - ``u_vit/u_acs``
     - 8,926
     - 101,873
   * - ``u_ctrl``
     - 4,795
     - 76,566
   * - ``u_edet``
     - 4,553
     - 74,363
   * - ``u_deskew``
     - 3,030
     - 44,730
   * - ``u_lane0`` to ``u_lane3``
     - 1,047, 1,004, 1,004, 1,004
     - 19,590, 19,387, 19,387, 19,387
   * - Top
     - 13
     - 214
   * - Total, nine macros aside
     - 78,902
     - 1,305,000
   * - Nine macros
     - 9
     - 889,347

The design is 2.5 times the planned size of about 31,000 placed instances. The plan's figure is an estimate, and the specification's synthesis ceiling is 62,000 cells with 1.5 times that allowed by sign-off, so the netlist stays within the ceiling but the size target is missed. The three largest units had already been reduced before this run, by sharing multipliers and narrowing state, from 43,225 to 24,784 (acquisition), 22,154 to 9,162 (channelizer) and 27,842 to 18,392 (demodulator with decoder) cells in a mapped count of each unit alone. The remaining bulk is the four complex rotators of the acquisition pipes (about 16,000 cells), the 64-state add-compare-select that must close in one cycle (8,926), and the demodulator's per-phase state.

``ACQ_PIPES`` stays at 2. One pipe takes 100,488 cycles a grid and misses the 80,000-cycle limit. Three pipes take 45,762 cycles but add about 12,500 cells, moving the block further from the planned size, and their third work RAM has no place in the north row.

The timing fixes after place-1 (pipelined demodulator, compressor trees in the acquisition rotators, the registered lane link) raised the count to 82,028 cells, with ``u_acq`` at 30,203 and ``u_deskew`` at 3,933 (place-3).
