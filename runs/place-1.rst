place-1: first placement of the full design
===========================================

The full RTL at commit ``68f01b6`` (``ACQ_PIPES`` = 2, 78,911 cells after synthesis) was taken through ``make place`` on the designed floorplan: a die of 4,250.88 x 944.58 um (4.5:1) at 53% starting utilization, the north and south SRAM rows, the lane regions at their pin groups, the Viterbi decoder in a region under the path memory, and the read registers of every SRAM in a strip along its pin edge. Timing was read at the slow corner with placement parasitics (``scripts/report_placed_timing.tcl``), with the ``func`` constraints, 5% derate and 0.25 ns setup uncertainty. Scan flops are not in yet.

.. image:: place-1/layout.jpg

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - Global placement and repair (``3_4_place_resized``)
     - 99,491
     - 57%
     - -4.44
     - -186.8
   * - Detailed placement (``3_place``)
     - 99,491
     - 57%
     - -17.60
     - -1,113.9

The early sign-off on ``3_place.odb`` passed lock, sdc, constrained and exceptions (PARTIAL, as every early run). The floorplan check reported no miss.

Diagnosis
---------

The regions were made after global placement, and their cells were pulled inside them for the detailed placer, which then moved 99,491 instances by 21 um on average and by up to 490 um, and grew the wire length by 44%::

   total displacement    2112672.2 u
   average displacement       21.2 u
   max displacement          490.2 u
   delta HPWL                   44 %

Paths that met after global placement then crossed the die: the channelizer's shared multiplier (``u_chan/multiplicand_0`` to ``product_0``, -17.6 ns) and the peak search's neighbourhood sum (-13.9 ns) are the worst, with single gates driving 0.07 to 0.12 pF.

Three faults are in the RTL and show already after global placement:

- The demodulator's datapath has a path of about 75 levels from ``end_context`` to ``symbol_imag`` (-4.44 ns), and a ripple compare from ``product_real`` to the context's status (-1.74 ns).
- The acquisition rotators, which decode their multiplier digits from the raw operands, miss by up to 0.70 ns.
- The link between each lane's read side and the deskew unit is a one-cycle round trip across the strip (``u_lane3/head_valid`` to ``u_lane3/read_binary``, -2.59 ns after detailed placement).

Fixes
-----

The demodulator and the acquisition rotators are being pipelined, the lane link gets a register at each end of each crossing, and the regions are to be in place before global placement, or dropped where the placer keeps the cells together unaided.
