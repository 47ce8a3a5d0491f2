Integration notes
=================

BRX is delivered as a hard block for the payload chip. Release 1.4 (layout eco-16, commit ``164bd9c``; README, Releases) is the released block, and its views are those at its commit. The views committed beside these notes are those of the layout that the flow builds now (run signoff-19): release 1.4's RTL, outline, pins and pin order, with the SRAM clock pins padded back to the registers (Floorplan, SRAM clock padding). Every own check passes on it, and it gives SIGNOFF PASS (run signoff-20); it is not a release. It passes sign-off from a clean checkout (run signoff-17) and the release bars (run release-6). It has the frozen outline of 4,479.36 um by 995.40 um, and the pins and pin order of releases 1.0 to 1.3. Against release 1.3 it changes the decision behind burst status 5 (Specification, False acquisitions) and mends three faults that concern the chip (Design review, F1 to F3): the channelizer now resumes after every loss of alignment, and a snapshot near full scale no longer moves the reported bin and hypothesis. No register, register field, record field or reset value changes, and the block identifier still reads 0x4252_5801. The block is laid out anew, so its Liberty views, SPEF and clock insertion are new, and a chip that was balanced against release 1.3 must read release 1.4's views and balance its ``core_clk`` tree again. Each release carries its own views at its commit. The ADC link PHY abuts the south edge, and the payload clock generator, the payload data handler and the chip's test controller connect on the north edge. Nothing connects on the east and west edges. Layout figures below are those of eco-16 with the sign-off extraction (signoff-17 and its own checks).

Pins
----

Every signal pin is a Metal4 rectangle of 0.3 um by 1.0 um on the die edge, and the pins of a group stand at a pitch of 1.44 um (three Metal4 tracks). The pins are placed by rule from the die outline (``flow/pins.tcl``), and the outline is frozen with the RTL, so their positions hold for all layouts. ``views/brx_pins.csv`` lists every signal pin by edge, west to east, with its centre, and ``views/brx.lef`` gives the shapes.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins, west to east
     - Centres (um)
   * - Lane 0
     - ``lane0_data[0]`` to ``[4]``, ``rx_clk0``, ``lane0_data[5]`` to ``[9]``, ``lane0_rst_n``
     - 552.00 to 567.84, ``rx_clk0`` at 559.20
   * - Lane 1
     - the same for lane 1
     - 1,671.84 to 1,687.68, ``rx_clk1`` at 1,679.04
   * - ``sync_n``
     - ``sync_n``
     - 2,239.68
   * - Lane 2
     - the same for lane 2
     - 2,791.68 to 2,807.52, ``rx_clk2`` at 2,798.88
   * - Lane 3
     - the same for lane 3
     - 3,911.52 to 3,927.36, ``rx_clk3`` at 3,918.72

Lane N's group is centred at (2N+1)/8 of the die width, so the groups stand 1,119.84 um apart, a quarter of the width, and the PHY's lanes must leave at that pitch. ``sync_n`` is at the centre of the edge.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Pins, west to east
     - Centres (um)
   * - ``scan_in[0]`` to ``[7]``, ``scan_clk``, ``scan_en``, ``test_mode``, ``cmd_data[0]`` to ``[31]``, ``cmd_valid``, ``cmd_ready``, ``rst_n``
     - 2,173.44 to 2,238.24
   * - ``core_clk``
     - 2,239.68
   * - ``msg_valid``, ``msg_ready``, ``msg_last``, ``msg_data[0]`` to ``[63]``, ``scan_out[0]`` to ``[7]``
     - 2,241.12 to 2,347.68

The north field of 122 pins is centred on ``core_clk`` over the 250 um gap of the north SRAM row. On this die the gap sits at the die centre, so ``core_clk`` and ``sync_n`` share an x position.

The block routes signals on Metal1 to Metal5 and its supply grid on Metal5 and TopMetal1. The abstract obstructs Metal1 to TopMetal1 over the whole die except a strip of 10.08 um at each short edge, so the chip can route over the block only on TopMetal2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Clock mux
     - Domain
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - north
     - ``u_core_clk_mux``
     - everything behind the lane buffers
   * - ``rx_clk0`` to ``rx_clk3``
     - 25.0 ns (40 MHz)
     - south, one per lane group
     - ``u_laneN/u_clk_mux``
     - capture, decoder and write side of lane N's elastic buffer
   * - ``scan_clk``
     - 40.0 ns (25 MHz)
     - north
     - all five
     - every domain in scan shift

Each domain's clock enters a separate mux inside the block (``sg13g2_mux2_2``), which selects ``scan_clk`` while ``test_mode`` is high, so the chip needs no clock mux for the block. The lane clocks come from one ADC reference, so they have the same frequency and unknown phases. They are asynchronous to ``core_clk`` and to each other, and the ADC reference may differ from ``core_clk`` by up to 100 ppm (specification, Clocks and modes). ``scan_clk`` is used in scan shift only and is not a clock of the functional mode.

Data crosses between a lane clock and ``core_clk`` only through the lane's elastic buffer, whose Gray pointers pass two-flop synchronizers, and through the reset synchronizers. The constraints bound each such path by a maximum delay of 4.0 ns without clock latency and give it no hold check. Clock groups are not used, because they would remove that bound. Setup uncertainty is 0.25 ns on ``core_clk``, 0.5 ns on the lane clocks and 1.0 ns on ``scan_clk``, hold uncertainty 50 ps, and each corner carries a 5% derate.

The muxes switch without glitch protection, and the flops hold scan data after a shift, so the block must be reset after ``test_mode`` falls.

The chip's ``core_clk`` tree must be balanced against the block's insertion, which the timing models carry. With extracted parasitics the trees of eco-16 reach their register clock pins at these times after the clock edge at the block's pin (``runs/eco-16/clock_trees_slow.txt`` and ``_fast.txt``). In eco-16 the SRAM clock pins of the core tree are early, at 1.39 to 2.05 ns slow and 0.59 to 0.87 ns fast. The flow's mend step now pads them back to the registers (Floorplan, SRAM clock padding): in the layout of run signoff-19 they arrive at 2.41 to 2.55 ns slow and 1.02 to 1.07 ns fast, and its register clock pins arrive at the times below to within 0.01 ns (``runs/signoff-19/clock_trees_slow.txt`` and ``_fast.txt``).

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow, earliest and latest (ns)
     - Fast, earliest and latest (ns)
   * - ``core_clk``
     - 2.19, 2.64
     - 0.91, 1.09
   * - ``rx_clk0``
     - 1.03, 1.29
     - 0.42, 0.52
   * - ``rx_clk1``
     - 1.04, 1.29
     - 0.43, 0.52
   * - ``rx_clk2``
     - 1.15, 1.35
     - 0.47, 0.56
   * - ``rx_clk3``
     - 1.14, 1.43
     - 0.47, 0.57

The core tree meets its insertion limit of 2.7 ns at the slow corner with 0.061 ns to spare. Its registers lie within 0.453 ns of each other, but with the early SRAM clock pins its skew over every sink is 1.249 ns, which misses the limit of 0.6 ns (Specification, Clock trees and crossings). In the layout of run signoff-19 the skew over every sink is 0.452 ns at slow and 0.177 ns at fast, and the insertion 2.638 ns at slow. The lane trees meet their limits (see the README's targets table).

Resets
------

Each domain has its own reset. It is asserted asynchronously at any time and released through a two-flop synchronizer in its domain, so the chip may release it asynchronously too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers
     - Asserted alone
   * - ``rst_n``
     - ``u_core_reset_sync`` in ``core_clk``, and each lane's synchronizers, because a lane's raw reset is ``laneN_rst_n`` and ``rst_n`` together
     - The core and all four lane domains are reset. The core leaves reset on the second ``core_clk`` edge after the release, and ``cmd_ready`` and ``msg_valid`` stay low for one more cycle. ``sync_n`` is low.
   * - ``laneN_rst_n``
     - ``u_laneN/u_reset_sync`` in ``rx_clkN``, and ``u_laneN/u_reset_core_sync`` in ``core_clk``, which clears the lane's read side synchronously
     - Lane N's write side is reset at once, also with its clock stopped, and is released two ``rx_clkN`` edges after the pin. The read side is cleared within three ``core_clk`` edges of the pin and leaves the clear as late. The deskew unit stops the sample stream, drops alignment and drives ``sync_n`` low, and the time base keeps running on the other lanes.

Every reset must stay low for at least three ``core_clk`` cycles, since a shorter lane reset can clear the write side without the read side seeing it (specification, Lane receivers and deskew, Resets). The path from each reset pin to its synchronizers takes at most 4.0 ns and has no hold check. The specification's Resets section gives the full effect of each reset.

In test mode the clear of every reset synchronizer is held released and each domain takes ``rst_n`` directly, because the PHY holds the lane resets low during chip scan.

Port timing
-----------

The constraints assume that each input, clocks included, is driven by an ``sg13g2_buf_4`` and that each output drives 20 fF. The chip must meet both or time the block again with its own figures.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Counted from
     - Budget outside the block
   * - ``laneN_data``
     - the ``rx_clkN`` edge at the block's pin
     - valid 10.0 ns after the edge, held 2.0 ns past the next edge
   * - ``cmd_valid``, ``cmd_data``, ``msg_ready``, ``scan_in``
     - the mean ``core_clk`` arrival at the block's port registers
     - valid 3.3 ns after that arrival, held until it
   * - ``cmd_ready``, ``msg_valid``, ``msg_data``, ``msg_last``, ``scan_out``
     - the mean ``core_clk`` arrival at the block's port registers
     - 3.8 ns before the next arrival, held from it
   * - ``sync_n``
     - the clock pin of its register
     - at most 4.0 ns to the pin, no hold check
   * - ``rst_n``, ``laneN_rst_n``
     - the pin
     - at most 4.0 ns to the reset synchronizers, no hold check
   * - ``test_mode``, ``scan_en``
     - 
     - held low

With ``scan_en`` low, ``scan_in`` reaches only the scan data pins of the first flops and ``scan_out`` follows the last flop of each chain, so the scan ports get the stream budgets.

.. list-table:: Scan shift (``shift``)
   :header-rows: 1

   * - Ports
     - Counted from
     - Budget outside the block
   * - ``scan_in``, ``cmd_valid``, ``cmd_data``, ``msg_ready``, ``laneN_data``
     - the mean ``scan_clk`` arrival at the block's port registers
     - valid 10.0 ns after that arrival, held until it
   * - every output
     - the mean ``scan_clk`` arrival at the block's port registers
     - 10.0 ns before the next arrival, held from it
   * - ``test_mode``, ``scan_en``, ``rst_n``
     - 
     - held high
   * - ``laneN_rst_n``
     - 
     - held low

``core_clk`` and the lane clocks are not clocks of the shift mode. The constraints are ``flow/brx_func.sdc`` with ``flow/brx_scan_ports.sdc`` for ``func`` and ``flow/brx_shift.sdc`` for ``shift``, and the sign-off configuration holds the same budgets as its port limits.

These files take the mean clock arrival from the layout being timed, through a helper of the sign-off tool. The SDC handed over with the views gives the same port delays as plain numbers, computed on the final layout, so that it reads in a plain timing session. Those numbers contain that layout's clock insertion and hold for that layout only. The stream budgets count from the mean arrival at the port registers, so the timing models carry the block's clock insertion.

Every stream output leaves the block from a register but ``cmd_ready``, which leaves through logic. It is decoded from the command engine's state register, its two finish-pending flags and the block enable (``rtl/brx_ctrl_command.sv``), so that it falls in the cycle after a header other than that of a ``WRITE`` is taken and rises again as soon as the engine is idle. A registered copy would have to repeat the engine's next-state and finish logic, and the RTL is frozen without one. Its clock-to-output is therefore the longest of the block's outputs and moves with the layout. In eco-16's Liberty it is 4.910 ns rising at 1 fF and 5.027 ns at 23.4 fF at the slow corner, and 1.891 ns and 1.938 ns at the fast corner, against 2.798 ns and 1.144 ns at 1 fF for the registered ``msg_valid``. The chip must time ``cmd_ready`` from the Liberty of the release that it integrates, not from a figure of another layout.

ADC link PHY
------------

.. list-table::
   :header-rows: 1

   * - Item
     - What the block needs
   * - Recovered clocks
     - ``rx_clk0`` to ``rx_clk3``, 40 MHz each, from one ADC reference, within 100 ppm of ``core_clk``
   * - Lane data
     - One 8b/10b code group per ``rx_clkN`` cycle on ``laneN_data``, bit 0 first on the line (``a`` of ``abcdei fghj``), with the timing of the functional mode above
   * - Link format
     - JESD204B subclass 0, L=4, F=1, K=32, scrambling off. Lanes 0 and 1 carry the high and low octets of the even sample, lanes 2 and 3 those of the odd sample (specification, Link)
   * - Lane skew
     - At most 8 characters between any two lanes at the block's pins
   * - Lane resets
     - ``laneN_rst_n`` low while the clock recovery of lane N is not locked and during chip scan, as given under Resets

The deskew unit holds the early lanes for up to 10 characters after the first marker, which covers 8 characters of link skew and up to 2 characters of difference between the lanes' synchronizers (specification, Lane receivers and deskew, Alignment). The testbench runs ``sweep_*`` reach every skew from 0 to 8 characters at +100 and at -100 ppm, bit-exact against the reference model (Lane skew sweep). The lane inputs have no flow control, so characters that arrive while a lane is in reset are lost. From the ``rx_clkN`` edge that samples the last lane's marker to the channelizer input, the block takes 9 to 10 core cycles against a limit of 14 (specification, Lane receivers and deskew, Deskew latency).

Link synchronization request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sync_n`` is the link's synchronization request (SYNC~), driven low to request code group synchronization. It leaves from a ``core_clk`` register in the deskew unit, so the PHY must take it into its own clock domain through a synchronizer.

``sync_n`` is low during a core reset and in the deskew unit's ``SYNC`` state, which it holds while any lane is in reset and until each lane has passed four fresh error-free K28.5 after the request. It rises when all four lanes are in code group synchronization. The transmitter must then send the initial alignment sequence of four multiframes, each opening with K28.0 and ending with K28.3, with K28.4 at position 1 of the second, and then data. ``sync_n`` falls again when a lane enters reset, when a lane is found out of step after alignment, and when the sequence ends unaligned, and the transmitter must return to K28.5 on all lanes. ``STATUS`` bit 1 reads ``sync_n`` (Interface, Registers).

Payload data handler
--------------------

The command stream (``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]``) and the message stream (``msg_valid``, ``msg_ready``, ``msg_data[63:0]``, ``msg_last``) are valid/ready ports in ``core_clk``. A word is transferred on a rising edge at which both valid and ready are high. The packets, records and registers are given in the Interface chapter.

``cmd_ready`` and ``msg_valid`` are low while the core is in reset and in the first cycle after it. The command engine takes one packet at a time. A ``WRITE`` has no response, so ``cmd_ready`` stays high after its header and its data word. After the header of any other packet ``cmd_ready`` is low until the engine has finished the packet, which for a packet with a record is when its response has been loaded into the message output register. Records leave at one word per cycle while ``msg_ready`` is high, and a dump record can have cycles with ``msg_valid`` low between its words. ``msg_data`` and ``msg_last`` hold while ``msg_valid`` is high and ``msg_ready`` is low.

The handler may hold ``msg_ready`` low at any time. A stall delays records and never changes them, but a long stall has these effects:

- Command packets wait at the port, since their responses cannot leave.
- A burst report waits in its demodulator context, and the context is not reused until the report has left. An acquisition result that finds all four contexts busy is discarded with a burst report of status 4.
- A second discard that arrives while the first discard report still waits is lost, and only its channel is released. This needs a stall of a whole acquisition grid (58,792 core cycles on the sign-off workload).
- A long stall keeps five lane events, one in the output register and four in the queue, and a later event is lost. If the output register holds a word of another record, the queue alone keeps four.

These follow from the specification's sections Demodulator, Ending and reports, and Command and message unit, Records and arbitration. The order between burst reports, lane events and command-caused records is free, so the handler must not rely on it.

Power
-----

The block's supply pins are TopMetal1 straps, 4.0 um wide, running north to south over the core. ``VSS`` and ``VDD`` alternate 37.8 um apart, so the straps of each net stand at a pitch of 75.6 um. The first ``VSS`` strap is centred 18.9 um from the core's west edge, at x = 28.98 um, and the first ``VDD`` strap at x = 66.78 um. Each net has 59 straps over the height of the core and a few shorter TopMetal1 pieces, 67 ``VDD`` and 62 ``VSS`` pin shapes in all in eco-16's LEF. Inside the block the straps feed the Metal1 rails and, through Metal5 stripes, the SRAMs' Metal4 supply pins (Floorplan, Power grid). TopMetal2 is not used in the block and is left to the chip.

The block assumes that the chip's grid has TopMetal2 straps running east to west, 10 um wide, alternating ``VDD`` and ``VSS`` every 100 um, so that each net has a strap every 200 um. ``VDD`` straps are centred 50 um + k x 200 um and ``VSS`` straps 150 um + k x 200 um above the block's south edge, which gives five of each over the die. The chip must provide at least these straps and connect them to every TopMetal1 strap of the same net that they cross. The sign-off IR run feeds each rail only where such a strap lies across one of its TopMetal1 pins, 300 points on ``VDD`` and 297 on ``VSS`` on the frozen outline, listed in the sign-off configuration and written by ``scripts/power_feeds.tcl``.

The limit on static IR drop is 3% of the supply on each rail, and it covers the block and the chip together, since their drops add. The block's own share is the block's measured drop (see the README's targets table), and the rest of the 3% is left to the chip's grid. The block takes 54.1 mW on the testbench's workload run at the typical corner, of which 16.6 mW in the clock network, on eco-16 (signoff-17).

Views
-----

``make views`` writes the hand-over views of the final layout (the flow variant ``eco_mend``) into one folder of the build tree, as the Hand-over views list in ``views/`` describes. The LEF, the Liberty files and the pin order are also kept in ``views/``, and the sign-off compares them with the built ones.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout, SRAM macros included
   * - LEF
     - abstract with the Metal4 signal pins, the TopMetal1 supply pins, and obstructions up to TopMetal1
   * - Liberty, slow and fast
     - timing models at 1.08 V, 125 C and at 1.32 V, -40 C, in functional mode, each written in a session with that corner alone from the sign-off extraction of that corner, without the constraints' driving cells, and with the block's clock insertion
   * - Netlist
     - the final Verilog netlist, scan chains and antenna diodes included, so that it reads with the SPEF without missing loads
   * - SPEF, slow and fast
     - the sign-off extraction of the routed layout at each corner
   * - SDC, ``func`` and ``shift``, each at slow and fast
     - the constraints of each mode, with the port delays as plain numbers of the final layout at that corner, because the mean clock arrival that they contain differs by about 1.6 ns between the corners. Each file is read once in OpenSTA alone, with the netlist, the Liberty files and the SPEF, and its port delays are compared with those of the sign-off form
   * - Pin order
     - every signal pin by edge, west to east, with its centre and layer

Scan
----

All flops of the block are scan flops on eight chains. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, and each ``scan_out`` is driven by a buffer after the last flop. The chains are stitched by location after placement, in eight stripes of equal flop count along the die, each running down the west half of its stripe and back up the east half, so that both ends lie near the scan pins (Floorplan, Clocks). A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) follows the last flop before each change of clock tree. It is clocked by that flop's clock, transparent while the clock is low, and its reset is tied inactive. The latches add no shift cycle, so a chain's length in shifts is its flop count.

.. list-table:: Chains of eco-16
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 1,547
     - 0
   * - 1
     - 1,547
     - 4
   * - 2
     - 1,547
     - 6
   * - 3
     - 1,547
     - 0
   * - 4
     - 1,547
     - 6
   * - 5
     - 1,547
     - 2
   * - 6
     - 1,547
     - 8
   * - 7
     - 1,546
     - 8
   * - All
     - 12,375
     - 34

The figures are those of eco-16's chain list (``scan_chains.txt`` of the flow variant ``eco_mend``), which the scan shift run on its final netlist reads. Stitching runs again on every layout, so another layout's chain lengths and latch counts differ. Every ``scan_in`` port drives a buffer ahead of its chain.

Shift procedure:

1. Set ``test_mode`` and ``scan_en`` high and hold ``rst_n`` high. ``test_mode`` selects ``scan_clk`` at all five clock muxes and hands each domain's reset to ``rst_n``, and ``scan_en`` opens all clock gates and selects the scan data pin of each flop.
2. Hold ``scan_clk`` low after ``scan_en`` rises and before the first rising edge, because the clock gates' latches take ``scan_en`` while the clock is low. The scan run waits one period.
3. Shift at 25 MHz, within the budgets of the shift mode above. A chain of L flops unloads in L shifts, and the bit that ``scan_in[N]`` holds at one rising edge appears at ``scan_out[N]`` L - 1 edges later.

During chip scan the PHY must hold the lane resets low, as the shift constraints assume. The recovered clocks and the lane data are free, since the lane muxes select ``scan_clk`` and the lane data inputs reach only the D pins of the capture registers, which the scan flops ignore while ``scan_en`` is high. The shift constraints still give the lane data inputs the tester's budget, which bounds only those D pins. All outputs, ``sync_n`` and ``msg_valid`` among them, carry shift data during scan, so the PHY and the data handler must ignore the block's outputs while ``test_mode`` is high.

The project's scan run shifts random, all-zero, all-one and alternating patterns through all eight chains of the final netlist and compares each bit. On eco-16's final netlist it passed in Verilator with random initial values and two-state logic (signoff-17, own checks). Its four-state form (Icarus) was not run on that netlist.

SRAM test pins
--------------

The nine SRAM macros (``RM_IHPSG13_*_bm_bist``) have BIST ports, and none of them reaches a pin of the block. The wrappers tie them as follows (``rtl/brx_sram_sp.sv``, ``rtl/brx_sram_tp.sv``).

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0, so the functional ports are used
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and the same on port B
     - 0
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM`` of the single-port macros, ``B_BM`` of the two-port macros
     - all ones
   * - Port A of the two-port macros (read only)
     - ``A_WEN``, ``A_DIN`` and ``A_BM`` at 0, ``A_DOUT`` to the read register
   * - Port B of the two-port macros (write only)
     - ``B_REN`` at 0, ``B_DOUT`` left unused

The registers that take each macro's output are on the scan chains, but the arrays themselves are tested neither by scan nor by BIST. From outside, only snapshots A and B can be read, through ``DUMP`` (Interface, Command packets). A memory test of the macros would need a BIST port at the block's pins, which is a change to the frozen RTL.

Open items and limits
---------------------

- Release 1.4's clock insertion and clock-to-output times differ from those of every earlier release, so a chip balanced against release 1.3 must read release 1.4's views again.
- Only the functional and shift modes are timed. A capture cycle (``test_mode`` high, ``scan_en`` low, one ``scan_clk`` edge) has no constraints of its own and has not been timed.
- The IR-drop figure in the README uses the feed points at the assumed TopMetal2 crossings.
- The plain port delays of the handed-over SDC belong to the final layout and are written again with each layout.
- The sign-off left out the kit's extra DRC rules and its density rules, and treats the SRAM macros as black boxes in DRC and LVS. The chip's checks must cover them over the block.
- The SRAM arrays are tested neither by scan nor by BIST, as given above.
