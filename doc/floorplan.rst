Floorplan
=========

BRX is a strip 4.5 times as wide as it is tall, with its nine SRAM macros in two rows along the long edges and the logic in a band between them. The lane ports are on the south edge and all other ports in one field on the north edge, so data enters at the bottom, is aligned in the lane band, processed in the logic band and leaves at the top. The flow scripts in ``flow/`` build this floorplan by query of the netlist, and ``scripts/check_floorplan.tcl`` holds every placed database to it.

Macros
------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Row
   * - Path memory
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - north, west end
   * - Magnitude tiles 1 and 0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - north, west of the pin gap
   * - Pipe work RAMs 0 and 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - north, east of the pin gap
   * - Delay line
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - south, west of the centre channel
   * - FFT buffer
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - south, east of the centre channel
   * - Snapshots A and B
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - south, east end

The macros occupy 889,350 um2 together. Their pins are all on one long edge. The north row is placed in R0, so that its pins face south, and the south row in MX, so that its pins face north, and both face the logic band. The macros are found by their unit and their macro name (the two of a kind in one unit in the order of their instance names), so the floorplan follows the RTL without a list of instance paths.

Die and core
------------

The core margin is 10.08 um on every side. The core area is the cell area of the synthesized netlist (synthesis buffers and tie cells excluded, every flop counted at the area of the scan twin that replaces it) plus the macro area, divided by the starting utilization of 53%. The die height H then follows from (4.5 H - 2 m)(H - 2 m) = core area, with m the margin, and the width is 4.5 H. At the planned 0.80 mm2 of cells this gives a die of about 3.84 mm by 0.854 mm. The full RTL with its scan flops holds 1.41 mm2 of cells, which gives a die of 4,479.36 um by 995.40 um (run place-5). This outline is frozen with the RTL. ``flow/outline.tcl`` repeats the calculation at every run from the netlist being placed, rounds the width up to the 0.48 um column grid and prints the result for comparison, and then makes the die the frozen 4,479.36 um by 995.40 um. Until route-4 it took the derived figures, which moved the die by up to 2.4 um when the netlist changed (Design review, L8). With the dechirp rotators kept as modules (Design review, L4) the derivation gives 4,514.88 um by 1,003.38 um, and the frozen die starts at 53.9% (run route-5).

The width is at least the length that the north row needs, because the die could otherwise hold the cells and not the row. The west half of the north row holds the path memory and both magnitude tiles with two channels of 40 um (1,697.76 um), the east half the two work RAMs with one channel (1,410.98 um), and the pin gap is 250 um. The gap sits as near the die centre as the west half allows, and at most 150 um east of it. The shortest core that holds the row is then 3,358.74 um long with the gap 143.4 um east of the centre, so the die is never narrower than 3,378.9 um. If the row sets the width, the height is still the width divided by 4.5 and the starting utilization falls below 53%.

Rows and channels
-----------------

The north row is flush with the top of the core. The path memory starts at the west end, the magnitude tiles follow with 40 um channels, the gap is exactly 250 um wide, and the work RAMs follow east of it with a 40 um channel between them. Any width that the row does not need stays at the two ends of the row.

The south row stands on a lane band of 120.96 um (32 placement rows, the first row boundary above 120 um). The centre channel between the delay line and the FFT buffer is 50 um wide and centred on the die, and the snapshots follow east of the FFT buffer with 40 um channels. The row spans 2,082.75 um, from 441.64 um west of the centre to 1,641.11 um east of it.

On the die of 995.40 um the logic band between the rows is about 472 um tall under the magnitude tiles and 443 um under the work RAMs.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Place
     - Blockage
     - Reason
   * - Pin edge of each macro
     - hard, 4 um
     - room for pin access, with the read registers close
   * - Other edges of each macro
     - hard, 10 um
     - room for the supply connections and the row ends
   * - Above the north row
     - hard, to the core edge
     - no isolated rows between a macro and the die edge
   * - Channels between macros of a row, with both halos
     - hard
     - wires only, to avoid congestion and isolated cells at the channel mouths
   * - Centre channel of the south row
     - soft
     - the deskew output and a branch of the core tree pass here, so buffers may be placed
   * - Lane band under the south row, outside the lane spans
     - soft in global placement, hard in detailed placement
     - logic there would be cut off from the logic band by the macros

Placement regions
-----------------

Each lane unit ``u_laneN`` is held in a region of the lane band centred under its pin group at (2N+1)/8 of the die width. A region is 110 um tall (the lane band less the halo of the south row) and as wide as the lane's cells need at the placement density of 60%, at least 100 um and at most a quarter of the die less 40 um. The region holds the lane's ``rx_clkN`` domain and the read side of its elastic buffer, so both Gray pointer buses stay inside it. Under the south row, the lane band outside these spans is covered by a soft blockage, because logic placed there is cut off from its neighbours in the logic band by the macros. The deskew unit is placed in the logic band, because at the placement density it needs about 1,090 um of the band (71,700 um2 in 110 um at 60%), more than the 740 um between the regions of lanes 1 and 2. An open span for it at the centre of the band was filled by channelizer logic instead, whose nets then ran round the FFT buffer (run route-4).

The Viterbi decoder ``u_demod/u_vit`` has no region. A region under the path memory, made after global placement, moved its 14,000 cells by hundreds of microns into the detailed placer (run place-1), while the global placer alone keeps the add-compare-select network together under the path memory. In run place-5, nine tenths of its 9,406 cells lie within 616 by 284 um there.

The registers that take each SRAM's ``A_DOUT`` are found by connection and held in a strip 15.12 um deep along the macro's pin edge, just outside its halo, because the macros take 5.2 to 6.7 ns from clock to ``DOUT`` at the slow corner.

The global placer of this OpenROAD release computes a negative utilization for a region beside fixed macros and then diverges, so the regions are created after global placement and timing repair, in the hook of detailed placement. The cells of an SRAM read strip are moved to the nearest point inside. A lane region takes its cells in 16 columns of equal count by their placed x and spreads each column evenly by placed y, because cells moved to the nearest point piled up along the region's edge at full density, and global routing could not clear the overflow over lane 2 (run place-6). The detailed placer then legalizes them. The lane spans themselves carry soft blockages while the global placer runs, because it otherwise fills them with channelizer logic near the delay line and FFT buffer pins, which the detailed placer then leaves split across the south row (run place-2, -15.9 ns). In the hook of detailed placement the blockages over the lane spans are removed and the regions take their place. The detailed placer ignores soft blockages and moves the cells of other units out of the lane regions, so the remaining soft blockages of the lane band are made hard at the same time.

The detailed placer keeps every cell that belongs to no group out of the regions, and the tree builder and repair add their cells to no group. Lane 2's region lies under the FFT buffer, with the rest of the lane band beside it blocked, so 31 of its 68 tree buffers and its hold cells were legalized above the south row, 200 um from their pins, although the region is only 61% full (runs route-2 and eco-1). Before each legalization from the tree stage on, ungrouped cells are therefore joined into connected sets by the nets between them (supply nets and nets of over 64 pins aside), and a set that touches one lane's group and nothing else joins that group, as does each lockup latch after a lane's flop (``flow/lane_groups.tcl``). Run route-3 takes this through global routing with all of lane 2's tree buffers inside its region.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - Position
   * - South
     - ``laneN_data[0]`` to ``[4]``, ``rx_clkN``, ``laneN_data[5]`` to ``[9]``, ``laneN_rst_n``, for N = 0 to 3
     - each group centred at (2N+1)/8 of the die width
   * - South
     - ``sync_n``
     - die centre
   * - North
     - ``scan_in[0]`` to ``[7]``, ``scan_clk``, ``scan_en``, ``test_mode``, ``cmd_data[0]`` to ``[31]``, ``cmd_valid``, ``cmd_ready``, ``rst_n``
     - west of ``core_clk``
   * - North
     - ``core_clk``
     - centre of the pin gap
   * - North
     - ``msg_valid``, ``msg_ready``, ``msg_last``, ``msg_data[0]`` to ``[63]``, ``scan_out[0]`` to ``[7]``
     - east of ``core_clk``

Pins are 0.3 um by 1.0 um on Metal4, at a pitch of 1.44 um (three Metal4 tracks). A lane group spans 15.84 um and the north field 174.2 um, inside the 250 um gap. The east and west edges have no pins.

Routing layers
--------------

Signals are routed on Metal2 to Metal5 and reach the cells' pins on Metal1. The macros obstruct Metal1 to Metal4, so over them only Metal5 carries signals. Tracks are set on the cells' grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5. Global routing reduces the capacity of Metal2 by 65%, Metal3 by 50% and Metal4 and Metal5 by 15%, which keeps Metal2 free for pin access and shortens detailed routing. The upper levels of the clock trees carry the tree builder's non-default rule, except in the lane trees. Lane 2 lies under the FFT buffer, and the router could clear its overflow only by taking the rule off one lane clock net after another, ten iterations each, so the lane clock nets are routed at default width and spacing from the start. Before global routing, an antenna diode (``sg13g2_antennanp``) is placed beside every SRAM input and beside every gate that an SRAM output drives, because the SRAM abstracts carry no antenna values.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
     - Connects to
   * - Metal1
     - rails along the cell rows
     - 0.44, 3.78
     - TopMetal1, through a via stack
   * - Metal5
     - stripes east to west over every SRAM
     - 2.0, 8.4
     - the SRAMs' Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, and TopMetal1
   * - TopMetal1
     - straps north to south over the whole die, ``VDD`` and ``VSS`` alternating
     - 4.0, 75.6
     - block supply pins
   * - TopMetal2
     - none
     - 
     - left to the chip

The SRAMs' supply pins run north to south on Metal4 and are densest in the 38.8 um band along the pin edge, which the Metal5 stripes cross. The TopMetal1 straps are the block's supply pins, and the chip's TopMetal2 straps cross them, so the crossings are the feed points for the analysis of static IR drop, whose limit for this block is 3% on each rail. Metal5 stripes over the logic band were tried and left out, because the grid generator then left channels of the Metal1 rails without a connection (PDN-0179).

Clocks
------

``core_clk`` enters at the centre of the north field, over the pin gap, and ``u_core_clk_mux`` (``sg13g2_mux2_2``) is the root of the core tree, so the root sits between the two halves of the north row. From there the tree runs east and west along the logic band, with branches up to the north row, down to the south row, and through the centre channel to the lane band and ``u_deskew``. The target is an insertion of at most 2.7 ns and a skew of at most 0.6 ns at the slow corner.

Each ``rx_clkN`` enters in the middle of its lane group and has its own ``brx_clock_mux`` inside ``u_laneN``, so each lane tree stays inside its region (at most 2.7 ns and 0.5 ns). The lane inputs are timed against the clock at the pin, so the capture registers must sit on an ungated branch beside the mux.

``scan_clk`` reaches every tree through the same muxes when ``test_mode`` is high. The clock gates are ``sg13g2_slgcp_1`` behind ``brx_clock_gate``, with the test enable on ``scan_en``.

The trees below the core trunk and the lane trees are built by the flow's tree builder with sink clusters of 8 and buffers every 300 um, from ``sg13g2_buf_2``, ``buf_4``, ``buf_8`` and ``buf_16``. Its roots and tree buffers are ``sg13g2_buf_8`` and its leaf buffers ``sg13g2_buf_4``. It adds no dummy loads and does no latency balancing. The early branches are padded after the tree is built, as given under Clock cells and power. The sizing replaced a tree of ``sg13g2_buf_16`` only, which release 1.2 used and which took half of the block's power (power-1).

Scan chains are stitched after placement, in eight stripes of equal count along the die, each running down the west half of its stripe and back up the east half, so that both ends lie near the scan pins. A lockup latch (``sg13g2_dllrq_1``, clocked by the tree it leaves) is put wherever a chain passes between the core tree and a lane tree, and no chain ends on a synchronizer's first stage. No first stage drives a lockup latch either, since the latch's input is a load in every mode and the stage would then feed more than its second stage: where a chain would change tree right after a first stage, the stage trades places with a flop of its own tree that is not one.

The tree builder leaves the roots of some compact gated branches driving all their leaf buffers (32 under the channelizer's integrator clock, 16 under the demodulator's context tail clock), and a level-3 trunk node drives its two taps and the gate copies of both columns, against the kit's fanout limit of 8. After the tree is built, the loads of any such net are split by location into groups of eight, each behind an ``sg13g2_buf_8`` of its own (``clock_split_*``).

Planned core tree
~~~~~~~~~~~~~~~~~

The core tree of the plan is built by ``flow/core_tree.tcl``, which runs after scan stitching and before the tree builder. It was judged at the tree stage in run cts-3 on the placement of place-6, where it missed the insertion limit but cut the skew to 0.38 ns, against the builder's 1.47 ns. The flow sources it from route-5 on, and the layout of route-4 has the tree builder's tree. Its trunk is a balanced binary tree of ``sg13g2_buf_16`` laid along one line through the middle of the logic band, at y = 541.7 um, halfway between the top of the south row (323.6 um) and the bottom of the north row (759.8 um). A root buffer beside ``u_core_clk_mux`` in the pin gap drives a drop of about 410 um to the centre buffer at x = 2,239.7 um. Each node of the trunk drives the centres of the two halves of its span, so the wires from the centre outwards are 1,119.8, 559.9, 280.0 and 140.0 um long. The 16 taps stand 280 um apart, from x = 140 um to 4,339 um, and every tap is reached through the same six buffers and about 2,510 um of wire. Where a level-3 node drives more than eight taps and gate copies, the fanout split puts a seventh buffer (``sg13g2_buf_8``) ahead of some of them, as under ``core_trunk_3_0``, ``3_1``, ``3_2`` and ``3_4`` in tree-7. The trunk and branch nets carry the rule ``core_trunk``, twice the width and twice the spacing on Metal3 to Metal5.

Every ``core_clk`` register is connected to the tap of its 280 um column, and the tree builder grows its leaf clusters under each tap. The trunk buffers are marked as timing buffers, which the builder passes through without building on their nets. A clock gate whose registers lie in several columns is copied once for each column, and each copy is placed at the centre of its registers, so that no gated branch is wider than a column. Each copy is clocked from the level-3 node that drives its column's tap, not from the tap. The gate (about 0.3 ns at the slow corner) then stands in for the tap and the builder's upper levels, and a gated register arrives with the ungated registers of its column. On the placement of place-6 the 17 gates of the core got 38 copies.

The lane regions and the deskew span hold ``core_clk`` registers under the south row. Each region gets a tap of its own at the stage of the trunk taps, placed inside the region. Lanes 0, 1 and 3 are reached by a drop from the nearest level-2 node of the trunk, beside the ends of the south row. Lane 2 lies under the FFT buffer and is reached from the centre buffer through the centre channel. A region of at most 64 registers (37 in each lane) also gets its leaf buffers (``sg13g2_buf_4``) from the script, in groups of eight by x. The builder's own buffers belong to no group when they are first legalized, so they leave the region and come back to its edge, which put 0.3 ns of detours into lane 2.

The SRAM clock pins are connected after the builder has built the tree, so that it builds no branch for them. Each macro's pins then hang on an ``sg13g2_buf_4`` of their own at the pin edge, driven from the level-3 trunk node above the nearest taps. The two work RAMs, which are clocked through the pipe clock gates, get a copy of their gate in the same place. The pins thereby arrive at about the stage of the taps, ahead of the registers by the leaf levels. In tree-7 they arrive at 1.50 to 1.96 ns at the slow corner, 0.29 to 0.75 ns before the earliest register (2.253 ns). The two late ones are work RAM 0 and snapshot A, whose buffers hang behind padding that the step put in front of a fanout split (design review, C1). So far ahead, they break the core tree's skew limit over every sink, and the mend step on the routed layout pads them back to the registers (SRAM clock padding, under Timing repair).

The kit estimates clock wires at 2.49 ohm/um, and global routing gives the trunk nets about 0.8 ohm/um on Metal4 and Metal5 (0.9 kohm over the 1,120 um of a level-1 net). The tree stage therefore estimates its clock wires on Metal4, so that the builder does not pad short branches for wire delay that the routed tree does not have.

Clock cells and power
~~~~~~~~~~~~~~~~~~~~~

Each clock cell is the smallest that drives its load within the slew limit of 0.15 ns at the typical corner and within its level's share of the insertion. The figures below are the kit's typical and slow tables at an input slew of 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Load
     - Cell
     - Slew, typical (ns)
     - Delay, slow (ns)
   * - Trunk, root drop and taps
     - 140 to 1,120 um of wire at twice the width, about 0.1 to 0.45 pF
     - ``sg13g2_buf_16``
     - 0.04 to 0.09
     - 0.13 to 0.33
   * - Builder's roots and tree buffers
     - up to eight buffers and 300 um of wire, about 0.05 to 0.19 pF
     - ``sg13g2_buf_8``
     - 0.04 to 0.10
     - 0.14 to 0.21
   * - Fanout splits
     - eight buffers or gates, about 0.18 pF
     - ``sg13g2_buf_8``
     - 0.10
     - 0.21
   * - Leaf buffers
     - eight flops (23 fF of pins) within a 50 um cluster, about 40 fF
     - ``sg13g2_buf_4``
     - 0.06
     - 0.21
   * - SRAM clock buffers
     - one or two macro clock pins (3.8 fF each) 22 um away
     - ``sg13g2_buf_4``
     - 0.03
     - 0.17
   * - Padding
     - the next cell of its chain, 5 to 20 fF
     - ``sg13g2_buf_2``
     - 0.04 to 0.06
     - 0.15 to 0.18

An ``sg13g2_buf_16`` has 17 fF of input and spends about four times the internal energy of an ``sg13g2_buf_4`` (3.7 fF) on each edge, so a leaf of ``sg13g2_buf_16`` costs about four times the power for a delay only 0.07 ns shorter. On release 1.2's layout the 2,015 leaf buffers, all ``sg13g2_buf_16``, took 21.18 mW and the 616 branch buffers 10.04 mW of the clock network's 38.02 mW (power-1). The trunk keeps ``sg13g2_buf_16`` because its nets are long: a level-1 net has 1,120 um of wire, about 0.9 kohm and 0.25 pF, and an ``sg13g2_buf_8`` there would be 0.08 ns slower with twice the slew. The trunk, drops and taps took 1.34 mW in power-1.

The tree builder's latency balancing is off. It balanced each register tree against the gated branches with delay buffers of its own buffer size, 190 of them in power-1 (3.68 mW), and with the smaller cells it overshot the latest arrival by 0.3 to 0.4 ns (tree-3). Its 803 dummy loads drove nothing and took 1.41 mW. Balance comes instead from the structure and from padding. The gate copies hang on the node above their tap (Planned core tree). After the tree is built, ``flow/cts.tcl`` reads each register's arrival at the slow corner and pads every branch whose registers arrive more than 0.30 ns before the latest core register (0.25 ns in a lane tree) by a chain of ``sg13g2_buf_2`` in front of the highest cell whose registers are all early, so long as the chain does not take that cell's latest register past the tree's latest. Otherwise its early children and registers are padded. A second pass pads what the first left short, since a chain's delay depends on its load. The trunk, the buffers of lane 2's drop through the centre channel and the clock muxes are never padded. Lane 2's band is padded at the foot of that drop, by a chain of eight in front of ``core_tap_lane2``, which legalization puts outside lane 2's region, about 210 um from the tap (design review, C5). The drops to the other lane bands (``core_tap_laneN_1`` and on) are padded at their trunk end, and a chain in front of a fanout split also delays the SRAM buffers behind that split (C1 and C2). The step counts 0.15 ns for each ``sg13g2_buf_2``, while a chain's buffer takes 0.10 to 0.21 ns at slow with its real load, so a chain can take its branch up to about 0.08 ns past the latest register (C3). In tree-7 the latest register lies 0.018 ns past the latest unpadded group. In tree-7 the step added 130 buffers to the core tree and 208 to the four lane trees, at about 0.15 ns each. The branches that it pads are the lane band leaves (three to four stages fewer than a tap's column), gate copies with a few registers in a column, the taps of columns with few registers, and each lane's ungated registers, which sit two levels above the lane's gated entries.

Stage count and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

The stages and the insertion at the slow corner are given below for the latest register of tree-7 (``u_chan/u_fft_buffer.read_data[12]`` under ``core_tap_8``), with clock wires estimated on Metal4 and placement parasitics. The power of each level is the sign-off power check's, at the typical corner on the workload, for release 1.2 (power-1) and release 1.3 (signoff-14, on eco-14, ``runs/signoff-14/clock_power.txt``). The SRAM clock buffers take 0.13 mW in 1.2 and 0.04 mW in 1.3, and the scan clock's buffers nothing on the workload, which does not shift.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Delay (ns)
     - Power 1.2 (mW)
     - Power 1.3 (mW)
   * - Clock mux
     - ``sg13g2_mux2_2``
     - 0.21
     - 0.02
     - 0.01
   * - Root buffer and drop to the centre
     - 2 ``buf_16``
     - 0.39
     - 0.76 with the trunk
     - 0.79 with the trunk
   * - Trunk levels 1, 2 and 3
     - 3 ``buf_16``
     - 0.33, 0.20 and 0.14
     - 
     - 
   * - Fanout split and padding
     - ``buf_8``, ``buf_2``
     - 0.21 and 0.21
     - none
     - in the branches and leaves below
   * - Tap
     - ``buf_16``
     - 0.13
     - 0.57
     - 0.44
   * - Builder's root and tree buffers
     - 3 ``buf_8``
     - 0.20, 0.19 and 0.14
     - 10.04
     - 5.38
   * - Leaf buffer
     - ``buf_4``
     - 0.19
     - 21.18
     - 10.06
   * - Mux to register
     - 13 cells
     - 2.57
     - 
     - 
   * - Clock gates and copies
     - ``sg13g2_slgcp_1``
     - 0.18 to 0.30
     - 0.23
     - 0.22
   * - Delay buffers and dummy loads
     - none in 1.3
     - 
     - 3.68 and 1.41
     - none

A gated register passes the level-3 node, the gate, the builder's root and one to three further levels, and arrives with the registers of its column. In tree-7 the core tree reads 2.253 to 2.566 ns at the slow corner and 1.011 to 1.145 ns at the fast corner (``scripts/report_clock_trees.tcl`` with Metal4 clock wires), and the lane trees at most 1.384 ns and 0.210 ns. Release 1.2's tree, read the same way on its tree-stage database, gave 2.395 to 2.785 ns at slow, and its routed layout gave 2.797 ns extracted for the latest register before the ECO rounds (signoff-12). The tree stage thus read the routed insertion within 0.012 ns there.

The margin for the insertion is the 0.05 ns that release 1.2 set against the rises that routing and the ECO rounds give an untrimmed branch, at most 0.027 ns in the recorded runs. Tree-7 leaves 0.134 ns under the limit of 2.7 ns at the tree stage, so release 1.3 has no trim step. The ECO rounds of release 1.2 took the builder's late delay buffers out (the first round six, the second one, all listed under ``[frozen]`` ``except``), and the new tree has no delay buffers to take.

Routed, the tree read otherwise than the tree stage had it. In route-8, the routed layout of this tree (signoff-13), the core tree reads 2.130 to 2.657 ns at slow with the sign-off extraction, against 2.253 to 2.566 ns at the tree stage: the trunk on Metal4 and Metal5 is faster than estimated, and the latest registers are now the 37 of lane 2's band, whose padding chain stands 210 um from its tap and drives that wire with an ``sg13g2_buf_2`` (design review, C5). They rose by 0.19 ns from the tree stage, against 0.012 ns for release 1.2's latest branch. The ECO rounds brought the latest to 2.630 ns (eco-12) and 2.629 ns (eco-13), 0.071 ns under the limit, with 0.493 ns of skew. The 0.05 ns margin thus held in this run, but the tree stage does not predict the routed insertion within it while C5 stands.

.. list-table:: Latest core register after routing, eco-13, slow, extracted
   :header-rows: 1

   * - Part
     - Cells
     - Arrival at output (ns)
   * - Clock mux
     - ``sg13g2_mux2_2``
     - 0.226
   * - Root buffer and drop to the centre
     - 2 ``buf_16``
     - 0.606
   * - Drop to lane 2 through the centre channel
     - 3 ``buf_16``
     - 1.024
   * - Padding in front of the tap
     - 8 ``buf_2``
     - 2.112 (the last 0.327)
   * - Tap and leaf
     - ``buf_16``, ``buf_4``
     - 2.392, 2.621
   * - Register clock pin
     - 
     - 2.629

Timing repair
-------------

Timing is repaired at both corners three times: after the clock tree with placement parasitics, after global routing with global-routing parasitics, and in an ECO round on the routed database with the sign-off extraction of each corner. The flow's constraints are the functional mode's with ``scan_en`` left free, so that hold on the scan hops is repaired in the flow. Global routing keeps ``-allow_congestion`` and thirty iterations on each incremental call after repair, since the router takes them only from the call it is given.

The ECO round (``flow/eco.tcl``, ``make eco``) times both modes in one session. ``test_mode`` and ``scan_en`` are left free and ``scan_clk`` is added at its port, so that each tree carries its functional clock and ``scan_clk``, the two sets of clocks exclude each other, and the tester's port budgets are added to the functional ones. Three settings keep the functional bounds where the functional mode puts them: ``rst_n`` is held high, as in the shift mode, since with ``test_mode`` free it would reach every reset tree under the 4.0 ns bound of its way to the reset synchronizers; ``sync_n`` keeps its own bound and no tester budget; and the functional clocks time no setup at the scan data pins, so that a lane tree's lockup latch is not held to the 4.0 ns crossing bound on its way into the core. Hold is repaired in both modes, among them the lanes' Gray pointers into their first synchronizer stages, which are paths of ``scan_clk`` alone in shift. The round removes the fill, repairs slew, capacitance, setup and hold, places the new and resized cells with every other cell locked, removes the wires of each net whose pins changed or moved, routes those nets again globally and in detail, repairs antennas, fills again, and writes the database from which the flow's final report and GDS stages write its layout. Repair inside the round sees the extracted parasitics of the nets that it has not touched and placement estimates on the nets that it makes, so the round's own slack figures are estimates and the sign-off run gives the measured ones. The incremental detailed router rewrites nets with the trunk's non-default rule that repair did not touch and can leave them in pieces, so after routing the round finds every such net whose shapes do not form one piece (``flow/eco_ndr.tcl``) and routes it again whole. Those nets then carry other wires than the ones that repair timed, so the round runs twice: the first in the flow variant ``eco_1`` on the routed database, the second in the variant ``eco`` on the first's layout with its sign-off extraction (eco-4 and eco-5).

A mend step follows the two rounds (``make mend``, variant ``eco_mend``, whose layout is the signed-off one since release 1.3). The rounds time only the slow and fast corners, and the sign-off also holds every clock pin to 0.15 ns of slew at typical; and in signoff-13 the second round left one hold miss at fast that its own timing took as repaired (design review, C6 and C7). The step extracts the second round's layout as the sign-off does, and times it in sessions of one corner and one mode each (``flow/eco_mend_find.tcl``): at slow it first names the chains that bring the SRAM clock pins back to the registers (SRAM clock padding, below); at typical it names every clock buffer whose register pins exceed 0.14 ns of slew; at slow it sizes up cells on every path under 0.05 ns of setup slack and names every clock buffer not yet named whose register pins arrive after 2.65 ns, 0.05 ns under the insertion limit; and at slow, typical and fast, in each mode, with every size and chain named so far applied, it names every data pin under the hold margin: 0.01 ns at a register, and at an SRAM input 0.20, 0.12 and 0.07 ns, which hold what the chains' routed wires add to the SRAM clock pins (SRAM clock padding, below). A pin gets one delay cell, or two where it lies further under the margin than the shortest delay of one cell at that corner (0.546, 0.344 and 0.235 ns), and the session stops with an error where two would not do, or where the cells at their longest delay (0.726, 0.442 and 0.289 ns) would leave the pin under 0.05 ns of setup slack. For setup it takes, on each such path, the cell with the longest stage delay that the kit has in a larger size of the same function, gives it the next size, times again, and repeats while a path stays under the margin; a resized cell keeps its pins, so the extraction of its nets still holds in the session. The insertion check came with eco-16, whose latest core registers, on the padded leaves of lane 2's band, arrived at 2.719 ns at slow on the routed database. Sizing those five leaves from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` in a timing session on that database's extraction brought them to 2.662 ns. After the two rounds the latest reached 2.667 ns, and the session sized the first of the five leaves. The setup session came with eco-16 too. Its second round's layout, +0.058 ns at slow on the round's own estimate of the nets that it changed, read -0.035 ns on the sign-off extraction, on eight paths of the energy detector's trigger from ``in_energy`` through gates of the smallest size on long wires; which change of the round moved them was not traced. Nine cells of those paths sized up in the session gave +0.236 ns (runs/eco-16.rst). On eco-13 these sessions read the sign-off's figures to the picosecond. ``flow/eco_mend.tcl`` then sizes each named buffer one step up, sizes each named cell of a setup path as named, puts each named chain between its SRAM branch cell and the SRAM clock pins, puts one ``sg13g2_dlygate4sd3_1`` in front of each named pin, or two, places only those cells and routes their nets again. A resized clock buffer and a chain change the clock tree, so ``[frozen]`` ``except`` names the buffers that the step sizes, the chains and the SRAM branch cells that drive them.

SRAM clock padding
~~~~~~~~~~~~~~~~~~

The tree stage leaves the SRAM clock pins one stage above the taps, ahead of the registers (Planned core tree), and in release 1.4 they break the core tree's skew limit over every sink by 0.649 ns. The mend step's first session brings them back (``flow/eco_mend_find.tcl`` with ``sram``, ``flow/eco_mend_pad.tcl``). At the slow corner, on the sign-off extraction of the second round's layout, it takes the latest arrival of a core register, and for each cell that drives SRAM clock pins (``core_sram_0`` to ``core_sram_6`` and the copies of the two pipe clock gates) it puts an ``sg13g2_buf_2`` between the cell and its pins, at the cell's place, times again, and repeats until the earliest of the pins arrives no more than 0.40 ns before that register. It stops with an error where a chain would take a pin past the latest register or would need more than 12 buffers. The chains' nets are not extracted in the session. Routed, they took the SRAM clock pins 0.062 to 0.166 ns later at slow than the session's estimate (run signoff-18), which the 0.20 ns left to the skew limit covers.

The read paths give up the time that the early pins gave them, and do not need it: every ``DOUT`` bit goes straight into a register at the macro's edge (Specification, SRAM read). On the tree-stage database, with the pins moved to 2.29 to 2.38 ns at slow, the read paths kept 0.72 to 2.25 ns of setup slack (``scripts/report_sram_paths.tcl``, run pad-1). The cost falls on hold at the SRAM inputs, at every corner: the pins now arrive with the registers that launch address, data and control, and the macro's hold time is up to 0.74 ns at slow. The chains' wires, which the sessions do not count, take the pins later still: 0.062 to 0.166 ns at slow, 0.035 to 0.093 ns at typical and 0.020 to 0.051 ns at fast (run signoff-18). So the hold sessions run at all three corners, and at an SRAM input their margin is 0.20, 0.12 and 0.07 ns. With a session at fast alone and a margin of 0.01 ns, the layout of run signoff-18 missed hold at SRAM inputs at every corner in both modes: by 0.094 ns at slow on 13 pins, 0.044 ns at typical on 14 and 0.052 ns at fast on 49. On the routed layout before the ECO rounds (run pad-1) the session put 68 buffers in nine chains of 3 to 10, which took the pins from 1.407 to 2.065 ns to 2.325 to 2.413 ns on its own estimate, against a latest register of 2.719 ns; 202 SRAM inputs then needed delay cells, 15 of them two, and the setup session left no endpoint under 0 ns. On the second round's layout (run signoff-19) the chains took 67 buffers, the hold sessions named 293 SRAM inputs for 316 delay cells, and on the routed layout's sign-off extraction the SRAM clock pins arrive at 2.409 to 2.554 ns at slow among registers at 2.186 to 2.638 ns, a skew of 0.452 ns over every sink; no SRAM input is under 0 ns of hold at any corner, the worst at +0.008 ns at fast.

Functional ECO
--------------

The reject rule of the acquisition (Specification, False acquisitions) was first put in as a functional ECO on release 1.3's routed layout, eco-14, so that the placement and routing of everything else would stay as they were signed off. Its layout, eco-15, missed setup at the slow corner by 1.585 ns, because the cone's gates were placed at minimum size on routed wire and the placement step repaired no setup. The rule then went into the RTL together with the channelizer and acquisition mends, and the block was laid out again by the full flow. The ECO's scripts, patch, sign-off configuration (``signoff/brx_eco.toml``) and views (``eco/views``) stay in the tree, outside the build and CI. They run at commit ``e638687``, where ``make eco_signoff`` builds and signs off eco-15, and this section describes them as they are there.

Start and sources
~~~~~~~~~~~~~~~~~

At that commit the RTL, tests and scripts in the tree are release 1.3's, so ``make mend`` rebuilds eco-14 and ``make views`` its views and the sign-off extraction at each corner. The change to the RTL, the model and the tests is kept as a patch, ``eco/acq_reject.patch``, which ``make eco_src`` applies to a copy in ``build/eco/src``. ``make eco_src`` copies the tracked sources into ``build/eco/src``, applies the patch there and writes the copy's bench cases with its own model, and ``eco/design.json`` describes that copy. ``make eco_synth`` synthesizes the copy's RTL with the flow's own synthesis in the flow variant ``eco_synth``. ``signoff/brx_eco.toml`` signs off release 1.4 with the same limits as ``signoff/brx.toml``, a ``[frozen]`` table against eco-14 and goals of its own.

Patch
~~~~~

``make patch`` works on eco-14 by query, not by instance lists:

1. ``flow/eco_func_cone.tcl`` walks back from the data pin of each changed register, ``u_acq/result_reject``, through the new netlist's gates to the registers, memories and ports that feed it. It writes the cone's cells, each pin named either by a net of the cone or by the register, memory or port that drives it from outside.
2. ``flow/eco_func_patch.tcl`` removes any scan flop that the new netlist no longer has, closing its scan hop, puts the cone in as new cells (``eco_func_*``, unplaced) that connect to the start's registers by name, moves the changed register's data pin to the cone's output and sweeps every gate that no longer has a load, starting from the nets that lost pins. The script writes the nets whose pins changed, the start cells that it removed and the scan chains traced as they now run.
3. The sign-off equivalence check compares the patched netlist with the new synthesis before anything is placed, and the stage stops unless it passes.

For the reject rule the cone is 525 cells, no register is added or removed, so the scan chains and the clock tree's sinks are unchanged, and the sweep removes the 60 gates of release 1.3's comparison. The patch changes the pins of 104 nets.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

``make func_place`` (``flow/eco_func_place.tcl``) puts each new cell at the mean of the placed pins on its nets, in rounds so that cells between new cells follow them, and legalizes the new cells with every start cell locked. Both modes are then timed as in the ECO rounds (``flow/eco_modes.tcl``), with the start's extraction on every net that the patch left alone and placement estimates on the new and changed nets (``scripts/spef_drop_nets.py`` takes the changed nets out of the extraction). Slew, capacitance, fanout and hold (0.05 ns of margin) are repaired with every start cell and every other net marked do-not-touch, so repair works on the new and changed nets only. The extraction is read again after repair, because repair estimates every net (Design review, C7), and the step reports the paths through the new cells and the scan hops whose nets changed. Routing goes ahead only when setup and hold are not negative anywhere in either mode.

``make func_route`` (``flow/eco_func_route.tcl``) routes the changed and new nets again, globally and in detail, and keeps every other wire. The incremental global router routes a net only if the net existed when its session began or was made in it, and takes it as changed only when a pin is connected in that session, so the script makes each unrouted net again under its own name and connects one pin of each other changed net again. It then repairs antennas, routes the lane diodes back into their lanes, mends non-default-rule nets left in pieces as the ECO rounds do, routes any net still without a wire in another round, and fills again. The flow's final report and GDS stages write the layout of the variant ``eco_func``, and ``make eco_views`` writes its views into ``build/eco_views``, committed as ``eco/views/``.

Sign-off
~~~~~~~~

``files.synth`` is the copy's synthesis, so ``equiv`` proves the ECO netlist against it and ``rtl`` against the copy's RTL. ``[frozen]`` (``signoff/brx_eco.frozen.toml``, written by ``scripts/frozen_except.py`` from the patch's list of removed cells) keeps ports, placement, clock tree, pins, pin order and outline against eco-14, and its ``except`` names the removed gates. Since that list comes from the sweep itself, the placement item shows only that no other start cell moved or went; that the sweep removed nothing live rests on ``equiv`` in functional mode and on the scan shift check. The goals are the clock network's power and setup at slow no lower than release 1.3's +0.061 ns. ``make signoff`` runs ``signoff/brx_eco.toml`` with the project's own checks on the ``eco_func`` layout, and ``make signoff_start`` signs off release 1.3.
