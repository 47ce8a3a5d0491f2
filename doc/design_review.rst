Design review
=============

The plan was reviewed before design work against the requirements alone, and then a second time by reading it case by case. Each finding below gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named as in the Testbench chapter, unit tests by their folder under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With F=1 and no scrambling a repeated octet arrives as K28.7, or K28.3 at a multiframe end. Restoring only K28.3 corrupts samples from the first data frame.
     - serious
     - The lane receiver restores both from its previous octet. A control character out of place is counted as an error.
     - ``lane`` unit test with repeated octets; bench runs ``workload`` and ``sweep_*`` (the transmitter replaces repeats)
   * - O2
     - Three bursts in frames 0, 2 and 4 find both snapshots busy, and with edge triggering the third never triggers again.
     - serious
     - Pending and owned flags per channel. The oldest pending channel is captured into the next free snapshot, tagged with its start frame. Owned blocks retriggers until the burst is released.
     - ``edet`` unit test; bench run ``workload`` (four bursts, two snapshots)
   * - O3
     - Two overlapping bursts. The second's decoded bits have no storage while the first record is open.
     - serious
     - A payload buffer for each context in ``u_ctrl``. The report is formatted at burst end.
     - bench run ``workload`` with ``msg_ready`` stalled
   * - O4
     - A wideband capture started in ``core_clk`` time moves by up to 16 samples with skew and 8 with drift, so the model cannot tell which samples were taken.
     - serious
     - Captures start on a multiframe boundary and carry the aligned-group count of their first entry. The testbench checks each dump against the stimulus at that count.
     - bench runs ``sweep_*``
   * - O5
     - A critically sampled bank aliases a beacon near a channel edge into two channels, which take both snapshots.
     - serious
     - The bank is oversampled by two. Of two adjacent channels triggered in one frame only the stronger is kept.
     - model test of a tone at a channel edge; bench run ``psk_gmsk_edge``
   * - E1
     - A lane reset clears the write pointer while the read pointer stays, so the core replays or skips entries.
     - serious
     - Both pointers and both pointer synchronizers are cleared while either reset is seen, through a synchronizer in each domain.
     - ``lane`` unit test of each reset alone; bench runs ``reset_core``, ``reset_lane0``, ``reset_lane2``
   * - E2
     - After a reset with the PHY still locked no alignment sequence arrives, because subclass 0 sends it only on request.
     - serious
     - ``sync_n`` (SYNC~) on the south edge, low while the core or any lane is in reset or unaligned.
     - bench reset runs, whose transmitter obeys ``sync_n``
   * - E3
     - A disparity error on one lane's marker holds the other lanes until they overflow and releases them a multiframe apart.
     - serious
     - Only an error-free K28.3 of the alignment sequence is a marker. The hold is dropped after 10 characters and retried, ``sync_n`` falls if the sequence ends unaligned, and K28.3 positions are checked in the data phase.
     - ``lane`` unit test; bench run ``errors`` (damaged marker)
   * - E4
     - A lane outage stops the frame count, so every later time tag is early.
     - serious
     - The time base counts the characters of any lane out of reset and aligned. An outage of all four lanes is reported.
     - ``lane`` unit test; bench run ``reset_lane0`` checking a later burst's tag
   * - E5
     - The PHY holds the lane resets low during chip scan, so reset synchronizers on the chains are cleared every shift cycle.
     - serious
     - The synchronizers' clear is the raw reset gated by ``test_mode``, and each domain takes ``rst_n`` in test mode.
     - ``lane`` unit test; scan shift simulation with the lane resets low (first full pass)
   * - E6
     - After a core reset the delay line and energy state keep old data, and an old burst's channel triggers at once.
     - minor
     - The channelizer clears both in a sweep after a core reset, before it takes a group.
     - ``chan`` unit test; bench run ``reset_core``
   * - B1
     - One pipe takes at least 81,920 cycles per grid, and three pipes' work RAMs do not fit the north row.
     - serious
     - ``ACQ_PIPES`` stays within 1 to 3. One pipe only if the grid meets 80,000 cycles, three only with a place for the third work RAM.
     - ``acq`` unit test for 1, 2 and 3 pipes; bench ``FIGURE grid_cycles``
   * - B2
     - The synthesis ceiling of 62,000 cells lets three times the planned size pass.
     - serious
     - None. The ceiling is twice the estimate because synthesis settings move the count by half. The size target is measured by the project's own count by unit.
     - cell count by unit in the run records
   * - B3
     - Two tiles hold 4 of 32 hypothesis rows, so a maximum has lost its neighbourhood by the end of the grid.
     - serious
     - The search streams. A tile word holds one bin of two adjacent hypotheses, the tiles alternate at every row, and each candidate's 3x3 neighbourhood comes from the older tile and the row being streamed. This works for one to three pipes.
     - ``acq`` unit test with peaks at hypotheses 0, 31 and a pair boundary
   * - B4
     - Lane inputs are timed against the pin, so at 2.7 ns of insertion the capture registers miss hold.
     - minor
     - Capture registers on an ungated branch beside the lane mux. Hold repair may delay the inputs.
     - sign-off hold on the lane inputs at both corners
   * - B5
     - The west half of the north row needs 1,698 um, and a lighter die leaves it short.
     - minor
     - The width is the larger of the outline and the row. The pin gap may sit up to 150 um east of the centre.
     - floorplan check after the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane reset that falls just before a ``core_clk`` edge clears core registers asynchronously while the deskew unit and the time base run, so a counter can take a mix of old and new bits.
     - serious
     - The lane reset reaches the core only through a synchronizer, which clears the read side synchronously and masks the lane in the deskew unit and the time base.
     - ``lane`` unit test; clock-domain crossing check at sign-off
   * - R2
     - A fifth burst is acquired with all four contexts busy. Its channel stays owned for ever, or acquisition waits and stops all captures.
     - serious
     - The burst is discarded with a report of status 4, its snapshot freed and its channel released.
     - ``demod`` unit test; bench run ``errors``
   * - R3
     - A lane outage in mid-capture joins two pieces of signal into one snapshot, and contexts lose symbols yet report a good message.
     - serious
     - Loss of alignment aborts captures in progress and ends active contexts with status 2, and the channelizer clears its history before it resumes.
     - ``edet`` and ``demod`` unit tests; bench run ``errors``
   * - R4
     - After a realignment the channelizer resumes its partial frame, so its frames stay off the time base by up to a frame.
     - serious
     - The channelizer starts only at a time-frame boundary after every alignment.
     - ``chan`` unit test; bench run ``reset_lane2``
   * - R5
     - A beacon near a channel edge crosses the threshold in two channels in different frames and is captured, acquired and reported twice.
     - serious
     - After acquisition a burst whose absolute frequency is within 16 bins of an active context is discarded with a report of status 3 and its channel released.
     - ``demod`` unit test; bench run ``psk_gmsk_edge``

Found at placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The link between a lane's read side and the deskew unit was a one-cycle round trip. From lane 3, 1.6 mm from the centre, the head flags went to the deskew unit and its pop came back in one cycle, 2.6 ns too slow at the slow corner.
     - serious
     - Each crossing starts and ends on a register. A lane holds two credits and sends a character only against a credit, and the deskew unit keeps a two-entry queue per lane. The deskew latency rises by one cycle, to 9 or 10 of 14.
     - ``lane`` unit test (latency and a trace against the model); placed timing

Found at layout
---------------

The first routed layout (run eco-1) and its whole sign-off run (signoff-2) showed the faults below. A fix that no routed layout has taken through sign-off says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The core tree is the tree builder's own tree, with the builder's non-default rule on its upper levels, and not the trunk along the logic band that the plan gives. The builder balances the register tree against the gated branches with a chain of twelve delay buffers at its root, and the gated branches spread over up to 1.4 mm. With extracted parasitics in eco-1 the tree reads 3.91 ns of insertion and 1.48 ns of skew at the slow corner, against 2.7 ns and 0.6 ns.
     - serious
     - An own trunk from the ``core_clk`` mux east and west along the logic band, with branches to both SRAM rows and through the centre channel to the lane band, as the Floorplan chapter gives it (Planned core tree). ``flow/core_tree.tcl`` builds it, and at the tree stage it reads 2.97 ns and 0.38 ns at slow (cts-3), still over the insertion limit. eco-2 has the builder's tree, at 3.733 ns and 1.201 ns extracted. The flow sources the script from route-5 on: at its tree stage the core tree reads 3.058 ns and 0.348 ns at slow, and in eco-3 it reads 2.733 ns and 0.524 ns at slow and 1.227 ns and 0.257 ns at fast, extracted, on parasitics that lack part of four trunk nets, which are open (L12). A second attempt (cts-4) took the builder's level out of the gated branches and gave each gate copy at most 64 registers; it read 2.955 ns and 0.594 ns and was rejected. With the trunk whole (L12) the tree reads 2.763 ns and 0.476 ns at slow and 1.228 ns and 0.220 ns at fast in eco-5, extracted. The builder pads every ungated register with four or more delay buffers, 0.4 to 0.5 ns at slow, to the depth of the gated branches. A third attempt (cts-5) drove the gate copies from the trunk node above their tap, which read 2.886 ns and 0.625 ns at the tree stage and was rejected for skew. On eco-7, release 1.0, it read 2.777 ns and 0.494 ns at slow, 0.077 ns over the insertion limit after three attempts at the tree stage. A fourth (trim-1) takes four of the builder's delay buffers out of the clock path in the first ECO round, chosen from the extracted arrivals, and reads 2.665 ns and 0.378 ns at slow on route-6's layout, with slack passing. The flow takes that step from eco-8 on, with the buffers picked by ``flow/eco_trim.tcl`` (Floorplan, Stage count and insertion): on eco-9, release 1.1, six buffers are out and the tree reads 2.673 ns and 0.397 ns at slow and 1.197 ns and 0.195 ns at fast, extracted, within both limits (signoff-10, own checks).
     - ``scripts/report_clock_trees.tcl`` at both corners with extracted parasitics; sign-off clocks check
   * - L2
     - Lane cells added after the regions were made were legalized outside their region. In eco-1, 31 of lane 2's 68 tree buffers and the hold cells that the ECO round gave lane 2 stand above the FFT buffer, 200 um from their pins, although the region is only 61% full. The detailed placer keeps cells of no group out of every region, and the tree builder and repair put their cells in no group. Lane 2's tree reads 4.12 ns and 2.47 ns at the slow corner, 85 of its endpoints miss setup, and its hold cells break the slew and capacitance limits.
     - serious
     - ``flow/lane_groups.tcl`` joins a lane's tree, hold and repair cells, and the lockup latches after its flops, to the lane's group before each legalization from the tree stage on. Run route-3 kept all 68 of lane 2's tree buffers in its region through global routing, with 5 hold cells instead of 60. In eco-2 every lane tree meets its limits (at most 1.575 ns and 0.256 ns at slow, extracted), and every tree buffer, hold cell, repair buffer and lockup latch is in its region. Antenna diodes are not (L9).
     - floorplan check (``scripts/check_floorplan.tcl``); sign-off slack and clocks checks
   * - L3
     - In eco-1, 11 channelizer accumulators miss setup by up to 1.76 ns on nets that run round the FFT buffer, which the ECO round could not rebuffer (RSZ-0075). The deskew span of the lane band under the south row was open to every unit during global placement, and the channelizer filled it, so its logic sat on both sides of the FFT buffer.
     - serious
     - The lane band under the south row is open to the lanes alone during global placement. A region for the deskew unit there was tried first and overlapped lane 1's region (DPL-0017), because the unit needs more of the band than lies between lanes 1 and 2. In route-4 no channelizer cell is left under the south row (2,499 before), and no channelizer path misses setup in signoff-3.
     - sign-off slack check
   * - L4
     - The sign-off rtl check cannot match 446 registers of the final netlist to the RTL (signoff-2). Synthesis merged the output registers of the acquisition sine tables into the ROM read port and moved them to the address, and listing the moved registers as retimed did not cover the registers that follow them.
     - serious
     - Synthesis runs with memory read-port register merging disabled (Yosys ``-nordff``), so those registers keep their names, and the retimed list is removed. In signoff-3 equiv passes and rtl matches them, and 64 registers still differ through four that synthesis removed (``saved_real[27]`` and ``saved_imag[27]`` of both dechirp rotators). Constants at the dechirp rotators' inputs made the top bit of the saved sum constant after one cycle, and the rtl check starts the RTL's copy from any value. From route-5 on, synthesis keeps ``brx_acq_rotator`` as a module, so that no constant crosses into it and the four registers stay (4,381 more cells and 39,564 um2 more area in acquisition). In signoff-4 the rtl check matches every register of eco-3's netlist, and equiv passes. The rotators' own constants then reach nets of up to 82 loads, which the ECO round splits for the fanout limit (eco-3). Closed.
     - sign-off rtl and equiv checks
   * - L5
     - The static IR drop of signoff-2, 0.11%, fed every TopMetal1 pin shape along its whole length. The chip feeds the block only where its TopMetal2 straps cross those pins, so the figure is optimistic.
     - minor
     - The sign-off IR run feeds each rail only at the crossings with the TopMetal2 straps that the block assumes (Integration notes, Power), listed in the sign-off configuration. On eco-1 it gives 0.114% (ir-1), and on eco-2, with 300 points on ``VDD`` and 298 on ``VSS``, 0.112% on ``VDD`` and 0.078% on ``VSS`` (signoff-3b).
     - sign-off ir check
   * - L6
     - In signoff-2 the scan ports had no input or output delay in ``func``, so their paths were unconstrained there.
     - minor
     - The scan ports are budgeted against ``core_clk`` like the streams (0 to 3.3 ns in, 0 to 3.8 ns out), with matching port limits in the sign-off configuration. A run of the sdc and constrained checks alone passed on the layout of eco-1.
     - sign-off sdc and constrained checks
   * - L7
     - In eco-1, ``scan_in[0]``, ``[1]``, ``[3]`` and ``[7]`` reach their first flop with no buffer, which the sign-off electrical check rejects.
     - minor
     - Stitching puts a buffer behind every ``scan_in`` port. The electrical check passes ``port_buffers`` in signoff-3.
     - sign-off electrical check
   * - L8
     - In route-4 the die is 4,476.96 um by 994.98 um, not the frozen 4,479.36 um by 995.40 um, so every pin stands up to 2.4 um from its frozen place. ``flow/outline.tcl`` sizes the die from the synthesized cell area at every run, and synthesis with the memory read-port registers kept gave a slightly smaller netlist. The area, 4,454,535 um2, stays inside the locked goal.
     - serious
     - ``flow/outline.tcl`` makes the die the frozen 4,479.36 um by 995.40 um and prints the derived figures beside them. route-5 has the frozen outline, and the IR feed list was written again for it.
     - sign-off goals check (area only); own utilization and outline check; README targets table
   * - L9
     - In eco-2, 7 antenna diodes added by the router's antenna repair belong to no group, so the detailed placer keeps them out of the lane regions. The one on lane 2's ``captured[3]`` input stands 203.7 um away above the FFT buffer.
     - minor
     - After detailed routing and its antenna repair, and after the ECO round's, ``flow/lane_groups.tcl`` joins each diode of a lane net to the lane's group, puts it back beside the gate on its net, legalizes it with every other cell held, and routes its net again. In route-5 the step moved 3 diodes back into their lanes, and the floorplan check passes on route-5's final database.
     - floorplan check (``scripts/check_floorplan.tcl``)
   * - L10
     - In signoff-3, 8 data inputs of the channelizer's delay line exceed the macro's 0.595 ns slew limit at slow, up to 0.814 ns. Each is driven by an ``sg13g2_buf_1`` that repair placed far from the macro, over about 0.1 pF of wire, and the ECO round's repair_design reported them and left them.
     - minor
     - The ECO round sizes the driver of every SRAM input over 0.5 ns up to ``sg13g2_buf_8``, or puts an ``sg13g2_buf_8`` beside the pin where the driver is no buffer. On eco-2's routed database this cleared every SRAM slew violation at both corners (28 pins given a stronger driver).
     - sign-off electrical check
   * - L11
     - In signoff-3, 43 elastic-buffer reads (entry to ``head_data``) miss their 4.0 ns crossing bound in ``func`` at slow, by up to 1.784 ns. In ``shift``, ``scan_clk`` drives both the lane trees and the core tree, so these crossings become paths of one clock with a hold check, and the core tree (the builder's, about 4.6 ns from the port at slow in ``shift``) arrived up to 1.3 ns after the lane trees. The ECO round's hold cells for ``shift`` on those paths broke the bound in ``func``.
     - serious
     - The planned core tree (L1) brings the core registers to within about 0.6 ns of the lane registers in ``shift`` at the tree stage (3.61 to 3.96 ns against 3.36 to 3.76 ns at slow, route-5), so the hold that the crossings need in ``shift`` shrinks accordingly. In eco-3 the ECO round found 37 hold misses before repair, at worst -0.250 ns, and added 39 hold buffers (eco-2: -1.462 ns at 288 endpoints, 855 buffers).
     - sign-off slack check (setup in ``func``, hold in ``shift``)
   * - L12
     - In signoff-4 four nets of the core trunk are open (``core_trunk_1_0_net``, ``core_trunk_1_1_net``, ``core_trunk_3_6_net``, ``delaynet_102_core_clk``): the input pin of the next trunk buffer or tap does not reach the driver. The routing and LVS checks both find them, the extraction of those nets is partial, and routing marks 7 minimum-area shapes on two of them. The nets carry the trunk's rule ``core_trunk``, twice the width and spacing on Metal3 to Metal5. The router reported 0 violations in route-5 and eco-3.
     - critical
     - Cause: the base route and final databases and the ECO round's input had the four nets whole. The ECO round's incremental detailed routing rewrote 202 of the 389 nets with the trunk's rule, none of which repair had touched, and dropped stretches of their old wire (``core_trunk_1_0_net`` lost its Metal3 wire from x = 619.0 to 689.5 um, 856 um of wire down to 787 um). Fix: ``flow/eco_ndr.tcl`` finds every net with a non-default rule whose wires, vias and pin shapes do not form one piece, and the ECO round routes such nets again whole, up to three rounds. In eco-4 it found six such nets after routing and in eco-5 five, none after one more round each, and signoff-5 to signoff-7's routing, LVS and parasitics checks find no open net and no minimum-area marker. Closed.
     - ``flow/eco_ndr.tcl`` in the ECO round (no net in pieces in eco-3's input, the four of signoff-4 in its output); sign-off routing, lvs and parasitics checks
   * - L13
     - In signoff-5 setup misses by 0.055 ns at slow on 2 deskew queue endpoints (``g_queue[0].count[0]`` to ``g_queue[2].first[1]``), which the ECO round had repaired to +0.050 ns by its own timing. The round's routing breaks trunk nets and routes them again (L12), so their wires, and the clock arrivals that sign-off reads, are not the ones that repair timed. Before, the nets that repair made had no wire at all in the round's timing, and 24 pins failed slew in signoff-4.
     - serious
     - The round times the nets that it makes on placement estimates (eco-4), and the ECO stage runs the round twice, the second time from the sign-off extraction of the first's layout. In eco-5 the second round read exactly signoff-5's -0.055 ns, repaired it to +0.027 ns with 4 cells changed and 12 hold buffers, and signoff-7 reads +0.020 ns of setup and +0.051 ns of hold at worst, with no slew or capacitance violation. Closed.
     - sign-off slack and electrical checks

Clock plan of release 1.3
-------------------------

The sized clock network of release 1.3 (Floorplan, Clock cells and power) changed the clock architecture, so it was reviewed against the requirements and the tree-stage database of tree-7 before the routed runs, at both corners with estimated parasitics. The review found no fault in the clock gates' enable timing (at worst +0.17 ns at slow, with the gate clocked from the trunk node), in the lane input capture registers after padding (hold +1.18 to +1.50 ns at slow, setup about 14.6 ns), or in the insertion and skew at either corner. It did not read the Gray buses, scan shift, leaf slew at the typical corner or the routed tree, which the runs below cover.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The padding step counts only register clock pins, so it pads a cell that also leads to an SRAM branch. In tree-7 two ``sg13g2_buf_2`` in front of the fanout split under ``core_trunk_3_4`` delay work RAM 0's clock pins to 1.962 ns at slow (work RAM 1, unpadded, 1.612 ns), and two in front of the split under ``core_trunk_3_5`` delay snapshot A to 1.836 ns (snapshot B 1.539 ns). Work RAM 0 then leads the earliest register by 0.291 ns, and its ``B_DIN[23]`` is the tightest hold endpoint of the core at slow at the tree stage (+0.03 ns). The read path keeps about 1.6 ns of setup margin.
     - serious
     - Not padding a cell above an SRAM branch, or hanging the SRAM buffers on the level-3 node after padding, changes the tree, and is left to the next change of the clock scripts. Until then the ECO rounds repair hold on the SRAM inputs, and the floorplan document gives the arrivals as they are.
     - sign-off hold slack at both corners; own clock tree report, SRAM line (signoff-13, signoff-14, signoff-15)
   * - C2
     - The step's stop pattern names the trunk, ``core_band_*`` and the mux, so it does not stop at the drops to lane bands 0, 1 and 3 (``core_tap_laneN_1`` and on). In tree-7 chains of six ``sg13g2_buf_2`` stand at the trunk end of those drops, against the document's statement that the drops are never padded.
     - minor
     - The document states where the chains stand. Cell delay at the top of a wire-dominated drop scales with the corner unlike the wire, which the fast-corner report covers.
     - own clock tree report at both corners (signoff-13, signoff-14, signoff-15)
   * - C3
     - The step counts 0.15 ns per ``sg13g2_buf_2``, but measured at slow a chain's buffer takes 0.10 to 0.21 ns with its load, so a chain can take its branch up to about 0.08 ns past the latest register, and the second pass then takes that as its latest. In tree-7 the latest register (2.566 ns) lies behind such a chain, 0.018 ns past the latest unpadded group.
     - minor
     - Left as it is, with the overshoot stated in the floorplan document. Timing each chain from the Liberty at its load would remove it.
     - own clock tree report at slow (insertion)
   * - C4
     - The stage table counted 12 cells from the mux to the latest register, where the path has 13, and the document said that every tap is reached through the same six buffers, where four level-3 nodes reach some of their taps through a fanout split.
     - minor
     - Corrected in the floorplan document.
     - none needed
   * - C5
     - Found in the routed layout of route-8, before the ECO rounds, from its sign-off extraction at slow. The step pads lane 2's band at the foot of its drop, against the document's statement that lane 2's drop is never padded: eight ``sg13g2_buf_2`` stand between ``core_band_lane2`` and ``core_tap_lane2``. They are inserted at the tap, which stands in lane 2's region, but join no group, so legalization puts them outside the region at y = 291 um, about 210 um from the tap at y = 83 um, and the last of them drives that wire. Routed, that buffer takes 0.340 ns where the tree stage read 0.222 ns, and its slow edge makes the tap 0.087 ns slower (0.283 against 0.196 ns). The 37 ``core_clk`` registers of lane 2's band, the latest of the tree, arrive at 2.618 to 2.657 ns, 0.19 ns later than the tree stage read (2.463 ns for the latest), while the next sink, a lockup latch, arrives at 2.580 ns and the latest channelizer register at 2.546 ns. The insertion of route-8's core tree is thus 2.657 ns, 0.043 ns under the limit and inside the 0.05 ns margin that the floorplan document derives.
     - serious
     - Giving each padding buffer the group of the cell that it pads keeps the chain beside the tap, inside the region. It changes the tree and is left to the next change of the clock scripts, with C1. The document now states where the chain stands, and the routed arrivals of release 1.3 are given with it.
     - own clock tree report at slow, extracted (signoff-13, signoff-15: 2.629 ns)
   * - C6
     - Found by the sign-off of eco-13 (signoff-13): clock slew at the typical corner reaches 202 ps against 150 ps on 16 pins, under the leaf buffers ``clkbuf_leaf_42_core_tap_9_net`` and ``clkbuf_leaf_37_core_tap_9_net``. Each leaf, an ``sg13g2_buf_4`` at y = 329 um, drives seven or eight registers beside it and a scan lockup latch in the lane band at y = 113 to 117 um, about 210 um away, as the tree builder clustered them. The plan sizes a leaf from eight flops in a 50 um cluster, and the flow never times the typical corner: the ECO rounds repair slew at slow and fast against the cells' own limits, which are far above 150 ps. Release 1.2's ``sg13g2_buf_16`` leaves hid such clusters.
     - serious
     - The mend step after the second ECO round (``flow/eco_mend_find.tcl``, ``flow/eco_mend.tcl``) reads the sign-off extraction at typical and sizes up every clock buffer whose register pins exceed 0.14 ns: on eco-13 the two leaves above and two more of the same kind at 0.146 and 0.147 ns. ``[frozen]`` ``except`` names them, since a resized clock cell changes the clock tree. Sizing leaves by their cluster's wire at the tree stage, or keeping lockup latches out of far clusters, would remove the cause and is left to the next change of the clock scripts.
     - sign-off clocks check at typical (signoff-13 fails; signoff-14 and signoff-15 pass)
   * - C7
     - Found by the sign-off of eco-13 (signoff-13): hold at fast misses by 0.013 ns at the path memory's ``A_DIN[52]``, driven straight from ``u_acs/decisions[52]``. The macro clock arrives 0.14 ns before the register's, by design, and the macro asks 0.33 ns of hold. The second ECO round read this endpoint at -0.013 ns before repair and every endpoint at +0.050 ns or more after it, but put its five hold cells on other paths, and the net of ``A_DIN[52]`` left the round unchanged. Its cause is given beside it.
     - serious
     - The mend step times hold at fast in each mode in a session of its own, as the sign-off does, and puts an ``sg13g2_dlygate4sd3_1`` in front of every data pin under 0.01 ns: on eco-13 it reads -0.0129 ns at ``A_DIN[52]``, the sign-off's figure, and names that pin alone. Cause, found by probe-1 on the round's own input: ``repair_timing`` worked on the net of ``A_DIN[52]`` and kept no change on it, but left it with a placement estimate of its wire (0.0435 pF against 0.0192 pF extracted). The slower data edge raised the launch's clock-to-output and lowered the macro's slew-dependent hold requirement, so the round read +0.10 ns; read again, the extraction gives -0.0128 ns. Reading the extraction again after repair for the nets that repair did not change, and repairing what then fails, would remove the cause inside the round; it changes the layout and is left to the next change, and until then the mend step and the sign-off catch such pins.
     - sign-off hold at fast, both modes (signoff-13 fails; signoff-14 and signoff-15 pass); probe-1

Reject rule and functional ECO of release 1.4
---------------------------------------------

The new reject rule (Specification, False acquisitions) and the ECO plan (Floorplan, Functional ECO) were reviewed against the requirements, the changed specification sections and the ECO scripts by working concrete cases through them in the model, the acquisition unit testbench and the scripts. The first form of the rule compared the peak alone. The review found the faults below, and the rule and the plan were changed before the signed-off run. Cases that it tried and found sound: a ``RATE_STEP`` write in the cycle a grid starts (the old value is used, and a write inside the grid has no effect), a core reset in the middle of a grid (the noise sum, peak and ``result_reject`` clear and no result is delivered), all-zero and single-cell grids, the widths of the comparisons, strong and clipped bursts, and no register added by the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The requirements ask that an ECO leave the frozen design's RTL and scripts as they are and keep the RTL and test change as a patch applied to a copy, with its own sign-off configuration. The first plan changed ``rtl/`` in place and built release 1.3 from its commit with ``git archive``, which fails in a checkout without that commit (``fatal: not a tree object``).
     - serious
     - ``rtl/``, the model, tests and flow stay release 1.3's, and ``make mend`` rebuilds eco-14. The change is ``eco/acq_reject.patch``, applied by ``make eco_src`` to ``build/eco/src``, and ``signoff/brx_eco.toml`` signs off release 1.4.
     - ``make eco_src`` and the release 1.4 bench in CI; eco-15's sign-off
   * - R2
     - Noise-only grid clipped to full scale at ``RATE_STEP`` 65,535 (unit grid ``noise_clipped``): the RTL's noise estimate is 1,567 and the model's 1,566. The radix-4 butterfly of ``brx_acq_pipe`` forms (y + 2) >> 2 in 18 bits, so a sum of 131,070 or 131,071 wraps to -32,768 where the Acquisition chapter (FFT) gives +32,768. The fault dates from release 1.0.
     - serious
     - The rounding constant is added in 19 bits in both pipes' butterflies. Only a snapshot near full scale with opposite signs in both pairs of a butterfly shows the fault.
     - acquisition unit test, grids ``noise_clipped`` and ``butterfly_full_scale``, which fail on the RTL before the fix
   * - R3
     - Mutants of the first rule's comparison (a bit of the threshold stuck, ``<`` for ``<=``, another factor) passed the bench, which has no result near the threshold.
     - serious
     - Unit grids next to the peak term's threshold (``reject_equal``, ``accept_by_one``, ``near_below``, ``near_above``) and the neighbourhood term's (``nbh_equal``, ``nbh_accept_by_two``), crafted model grids on both terms' exact boundaries, and a check that an inverted expected reject bit fails the unit run.
     - acquisition unit test; model tests ``test_reject_boundary``, ``test_neighbourhood_boundary``
   * - R4
     - A new scan hop read +0.073 ns of hold at fast on a placement estimate, and the routed patch was not timed again before sign-off, while release 1.3's mend step is not run on the ECO.
     - serious
     - The final rule removes no flop, so no scan hop changes. The placement step reads the extraction again after repair (C7) and routes only when setup and hold hold; the routed layout is held to hold at fast in both modes by the sign-off alone.
     - eco-15's sign-off, hold at every corner in both modes
   * - R5
     - The ``[frozen]`` except list is written from the patch's own removals, so its placement item cannot catch a sweep that removes a live cell.
     - minor
     - Stated in the floorplan document. That nothing live was removed rests on ``equiv`` in functional mode and on the scan shift check.
     - eco-15's ``equiv``; own scan shift check
   * - R6
     - The floorplan document's ECO section disagreed with the scripts (the extraction of changed nets, the timing gate, the start's keying).
     - minor
     - Section rewritten for the final form.
     - none needed
   * - R7
     - Found in the scripts while they were written: the patch gate read the run's verdict, which a partial run never passes; the sweep removed a clock padding buffer that release 1.3 already left without a load; there was no timing gate before routing; changed nets were timed on their old extraction.
     - serious
     - The gate reads the ``equiv`` check's status; the sweep starts from the nets that lost pins; the placement step stops on negative slack; ``scripts/spef_drop_nets.py`` takes the changed nets out of the extraction.
     - ``make patch``, ``make func_place`` (eco-15)
   * - R8
     - In eco-14 the clock tap ``core_tap_15`` drives nothing, so it draws clock power without serving the function.
     - minor
     - Kept, since removing it changes the clock tree; left to the next change of the clock scripts with C1, C5 and C6.
     - none
   * - R9
     - A burst between hypotheses: with the peak alone, half a rate step off at ``RATE_STEP`` 16 was accepted in 11 of 40 snapshots at 1,500 LSB against 40 of 40 under release 1.3's rule.
     - serious
     - The rule also accepts when the neighbourhood exceeds 20 times the mean plus 4 LSB. Half a step and half a bin off, it accepts 40 of 40 from 2,500 LSB, against 1,500 LSB under release 1.3's rule, which is listed.
     - model test ``OffGrid.test_half_step_half_bin``
   * - R10
     - The statistics grid skipped noise of 14 to 45 LSB, where the peak exceeds 4.5 times the mean in up to 13% of snapshots and only the offset holds the rate.
     - minor
     - 20 LSB added to the grid.
     - model test ``test_noise_rarely_accepted``
   * - R11
     - No test resets the core in the middle of a grid. The review's own simulation found the RTL sound.
     - minor
     - None yet; listed.
     - none
   * - R12
     - A ``RATE_STEP`` write during a grid reaches the demodulators at once, so a burst acquired at one step is demodulated at the other, which the interface did not say.
     - minor
     - The interface document states when a write takes effect.
     - bench run ``acq_threshold``

Faults found in the sources of release 1.4
------------------------------------------

A reading of the units' documents against their RTL and model, with the cases worked through in simulation, found the faults F1 to F4 below in the RTL that carried the new reject rule, and measures of three targets that were narrower than the targets (F5 to F7). The RTL faults were mended before the layout of run signoff-16 (Runs). F8 was found in the flow by the first sign-off of that layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Alignment falls 1 to 3 cycles after a frame's last group is taken. The CIC is cleared when ``running`` falls, which flushes that frame's last decimated sample, and the bank starts only on its write, so the unit stays in the bank phase for good: no ``chan_break``, no clear, and no channel output again until a core reset.
     - serious
     - The CIC is not cleared while the bank phase runs.
     - channelizer unit test ``last_group``
   * - F2
     - A quick realignment late in a time frame (a lane reset at groups 338 to 414 of its frame). The 512-cycle sweep of the delay line and the energy clear end 514 cycles after the fall, after the next frame start, which is skipped: one more frame of all 64 channels is lost.
     - serious
     - The delay line is emptied in one cycle. Its write pointer restarts at 0 and the bank takes words not written since as zero, so the clear ends 66 cycles after the fall when no frame is in process (Channelizer, Start, loss of alignment and clear).
     - channelizer unit test ``quick_realign``; extra bench ``realign_quick``
   * - F3
     - The radix-4 butterfly wraps at full scale (R2).
     - serious
     - See R2.
     - acquisition unit grid ``butterfly_full_scale``
   * - F4
     - A result in the cycle after a frame tick allocates a context while channel 0's sample is pending for another context, and the demodulator's assertion, which required the whole datapath to be idle, stops simulation.
     - minor
     - The assertion now requires only what the registered fresh flags depend on: a cleared context has no sample pending and is not the one in process.
     - demodulator unit test ``after_tick``
   * - F5
     - False acquisitions were measured on white snapshots, while the block's noise-only snapshots come through the channelizer and are not white.
     - serious
     - None: the rule misses the 1% rate on such snapshots at most settings (Specification, False acquisitions, run model-1), which is listed. A rule that meets it needs a reference taken where the peak lies.
     - run model-1
   * - F6
     - The core tree's skew was taken over register clock pins alone, leaving out the SRAM clock pins, which the tree stage puts ahead of the registers.
     - minor
     - The own check takes the skew over every sink and reports the registers alone beside it. Release 1.4 misses 0.6 ns on it, which is listed. The mend step now pads the SRAM clock pins back to the registers (Floorplan, SRAM clock padding), and the layout that the flow builds with it meets the limit: 0.452 ns at slow (run signoff-19, own checks), with SIGNOFF PASS (run signoff-20).
     - own check ``clock_trees``
   * - F7
     - CI's floorplan check did not hold the placed design to full scan or to eight chains.
     - minor
     - The floorplan check requires every flop to be a scan flop and the flow's chain settings to give eight chains, and is shown to fail on a bad input of each kind.
     - floorplan check and its bad-input test in CI
   * - F8
     - The first sign-off of eco-16 missed setup at slow by 0.033 ns on eight paths of the energy detector's trigger (``u_edet/in_energy`` to ``u_trigger.kept``), which run through gates of the smallest size on long wires. The second ECO round had put its layout at +0.058 ns on its own estimate of the nets that it changed, and the mend step timed no setup. Which change of the round moved these paths was not traced.
     - serious
     - The mend step gained a session at slow that sizes up, on each path under 0.05 ns of setup on the sign-off extraction, the cell with the longest stage delay that has a larger size, until no path is left under the margin (Floorplan, Timing repair); the hold sessions at fast now time the layout with those sizes applied.
     - sign-off setup at slow (eco-16's first sign-off run fails; signoff-16)
