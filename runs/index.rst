Runs
====

Each run is recorded in its own file. Timing is at the slow corner (1.08 V, 125 C) in ``func``, with placement parasitics, 5% derate and 0.25 ns setup uncertainty. Area is the cell area after repair, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
   * - synth-1
     - ``68f01b6``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 78,911
   * - place-1
     - ``68f01b6``
     - detailed placement
     - -17.60
     - -1,113.9
     - not run
     - not run
     - not run
     - 99,491 instances
   * - place-2
     - ``51debf6``
     - detailed placement
     - -15.90
     - -106.3
     - not run
     - not run
     - not run
     - 
   * - place-3
     - ``4c1c6f8``
     - detailed placement
     - -0.15
     - -0.44
     - not run
     - not run
     - not run
     - 82,028 (97,089 instances)
   * - place-4
     - ``edc29d4``
     - detailed placement, scan flops
     - -0.95
     - -6.95
     - not run
     - not run
     - not run
     - 82,028 (97,274 instances)
   * - place-5
     - ``d0068a5``
     - detailed placement, scan flops
     - +0.25
     - 0.00
     - not run
     - not run
     - not run
     - 81,714 (96,538 instances)
   * - cts-1
     - ``6528674``
     - clock tree, scan chains
     - +0.04
     - 0.00
     - +0.03 (flow)
     - overflow over lane 2
     - not run
     - 
   * - place-6
     - ``d652373``
     - detailed placement, lane cells spread
     - +0.25
     - 0.00
     - not run
     - not run
     - not run
     - 
   * - cts-2
     - ``d652373``
     - clock tree, scan chains
     - +0.03
     - 0.00
     - +0.03 (flow)
     - 18 gcells after the lane trees lost their non-default rule
     - not run
     - 
   * - route-1
     - ``317f61c``
     - detailed routing, fill, final database
     - -2.81 (extracted)
     - -83.85
     - -0.49 (extracted)
     - none
     - 0 (router)
     - 105,428 instances, fill aside
   * - signoff-1
     - ``bd63372``
     - sign-off of the sources
     - 
     - 
     - 
     - 
     - 
     - 81,705
   * - route-2
     - ``bc4bcd0``
     - tree, repair at global routing, detailed routing, final database
     - -1.69 (extracted, both modes)
     - -20.33
     - -1.83 (extracted, both modes)
     - none
     - 0 (router)
     - 
   * - eco-1
     - ``64244b1``
     - ECO round on route-2, GDS, views
     - -19.78 (signoff-2)
     - -488.1
     - -0.048 (signoff-2)
     - none
     - 0 (router), 0 (deck)
     - 106,343 instances, fill aside
   * - route-3
     - ``c73fd37``
     - tree and global routing with lane groups, stopped there
     - 0.000 (flow)
     - 0.00
     - -0.091 (flow)
     - none
     - not run
     - 
   * - signoff-2
     - ``64244b1``
     - whole sign-off run of eco-1
     - -19.78
     - -488.1
     - -0.048
     - 
     - 0
     - 81,705
   * - ir-1
     - ``2e63ab6``
     - power and IR drop of eco-1, fed at the assumed TopMetal2 crossings
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-3
     - uncommitted script, now ``flow/core_tree.tcl``
     - planned core tree at the tree stage on place-6's placement
     - +0.093 (flow)
     - 0.00
     - 6 hold buffers
     - not run
     - not run
     - 
   * - route-4
     - ``7697abd``
     - synthesis to the routed database, lane band open to the lanes alone
     - -0.280 before and +0.003 after repair at global routing
     - 0.00
     - +0.030 (flow)
     - none
     - 0 (router)
     - 81,651
   * - eco-2
     - ``7697abd``
     - ECO round on route-4, GDS, views
     - -1.784 (signoff-3)
     - -22.98
     - +0.006 (signoff-3)
     - none
     - 0 (router), 0 (deck)
     - 106,352 instances, fill aside
   * - signoff-3
     - ``511663f``
     - ``make signoff`` on eco-2: whole sign-off run and own checks
     - -1.784
     - -22.98
     - +0.006
     - 
     - 0
     - 93,926 (synthesized netlist)
   * - signoff-3a
     - ``0ab663f``
     - constrained, slack and exceptions of eco-2 without the lane data hold cut
     - -1.784
     - -22.98
     - +0.006
     - 
     - 
     - 
   * - signoff-3b
     - ``4e7bf32``
     - power and IR drop of eco-2 with the regenerated feed list
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-4
     - ``57a2b62``
     - tree stage of a second core tree attempt on route-5's placement
     - 
     - 
     - 194 hold buffers
     - 
     - 
     - core tree 2.955 / 0.594 ns at slow, rejected
   * - route-5
     - ``57a2b62``
     - frozen outline, planned core tree, rotators kept, lane diodes, to the routed database
     - +0.023 (global routing)
     - 0.0
     - +0.031 (global routing)
     - none
     - 0 (router)
     - 86,032
   * - eco-3
     - ``53bc1cc``
     - ECO round on route-5, GDS, views
     - -0.126 (signoff-4)
     - -0.184
     - -0.091 (signoff-4)
     - none
     - 0 (router), 0 (deck); 4 open nets
     - 110,015 placed cells
   * - signoff-4
     - ``53bc1cc``
     - whole sign-off run of eco-3 and own checks
     - -0.126
     - -0.184
     - -0.091
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - signoff-4a
     - ``b740537``
     - rebuilt check alone, with eco-3's views committed
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-6
     - ``0c15609``
     - the flow of route-5 rebuilt from an empty build folder, to the routed database
     - +0.023 (global routing)
     - 0.0
     - +0.031 (global routing)
     - none
     - 0 (router)
     - 86,032
   * - cts-5
     - ``0c15609``, with a change to ``flow/core_tree.tcl`` given in its record
     - tree stage of a third core tree attempt on route-6's placement
     - +0.034 (flow)
     - 0.00
     - 25 hold buffers
     - 
     - 
     - core tree 2.886 / 0.625 ns at slow, rejected
   * - eco-4
     - ``0c15609``
     - first ECO round on route-6, GDS, views
     - -0.055 (signoff-5)
     - -0.074
     - +0.036 (signoff-5)
     - none
     - 0 (router), 0 (deck); no open net
     - 
   * - signoff-5
     - ``0c15609``
     - whole sign-off run of eco-4 and own checks
     - -0.055
     - -0.074
     - +0.036
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - eco-5
     - ``feffb14``
     - second ECO round, on eco-4's layout, GDS, views
     - +0.027 (the round's own timing)
     - 
     - +0.052 (the round's own timing)
     - none
     - 0 (router); no net in pieces
     - 
   * - signoff-6
     - ``feffb14``
     - whole sign-off run of eco-5 and own checks, beside the views
     - +0.020
     - 0.00
     - +0.051
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - signoff-6a
     - ``d1ad0ff``
     - rebuilt check alone, with eco-5's views committed
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-7
     - ``d1ad0ff``
     - whole sign-off run of eco-5 with its views: SIGNOFF PASS
     - +0.020
     - 0.00
     - +0.051
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - trim-1
     - ``3eec7bc``
     - fourth core tree attempt: four delay buffers out in the first ECO round on route-6's layout, two rounds, partial sign-off (core tree 2.665 ns at slow; frozen fails, not in the flow)
     - +0.057
     - 0.00
     - +0.050
     - 
     - 
     - 
   * - signoff-8
     - ``3eec7bc``
     - ``make signoff`` from a clean checkout: route-7, eco-6, eco-7, views, sign-off (FAIL: rebuilt) and own checks (core tree fails at slow)
     - +0.016
     - 0.00
     - +0.047
     - 0
     - 0
     - 93,069 (synthesized netlist)
   * - signoff-9
     - ``601fd4c``
     - ``make signoff`` on signoff-8's build with eco-7's views committed: SIGNOFF PASS; own checks as signoff-8
     - +0.016
     - 0.00
     - +0.047
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - signoff-10
     - ``db4144c``
     - fifth core tree run: the trim in the flow (``246b386``), ``make views`` on signoff-8's build from route-7 (eco-8 with six delay buffers out, eco-9), eco-9's views committed, ``make signoff``: SIGNOFF PASS, every own check passes (core tree 2.673 ns and 0.397 ns at slow)
     - +0.084
     - 0.00
     - +0.047
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - release-1
     - ``c440c24``
     - ``signoff run --release`` on signoff-10's layout (eco-9): SIGNOFF PASS, 32 checks, record equal to signoff-10's figures; release 1.1
     - +0.084
     - 0.00
     - +0.047
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - signoff-11
     - ``30d6aff``
     - ``make signoff`` in a fresh clone on a copy of signoff-10's build: the ECO rounds ran again (a comment in their input), the same six buffers out, databases, netlist and views byte for byte eco-9's; SIGNOFF PASS, own checks pass
     - +0.084
     - 0.00
     - +0.047
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - rebuild-1
     - ``f5e345c``
     - probe: clean checkout, ``make final`` (detailed placement and routing came out as route-6's, not route-7's), extraction and the trim step's picks (the same six buffers); no ECO round or sign-off
     - 
     - 
     - 
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - repeat-1
     - ``7775cc3``, ``d5b4daf``
     - probe: detailed placement, the tree stage, global routing and detailed routing run again from one build's databases under a larger environment and without address-space randomization; detailed placement followed the heap layout (three databases) until the region groups were sorted by name (one database)
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-12
     - ``8ac42ac``, ``c48735a``
     - ``make signoff`` from a clean checkout: both ECO rounds trim (six buffers, then one), stopped by the trim check until ``c48735a`` named the seventh; SIGNOFF PASS, own checks pass, core tree 2.642 ns
     - +0.008
     - 0.00
     - +0.047
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - rebuild-2
     - ``8ac42ac``
     - second clean checkout beside signoff-12, ``make final`` and ``make eco``: result files byte for byte signoff-12's, GDS equal but for header dates
     - 
     - 
     - 
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - release-2
     - ``1fe0337``
     - ``signoff run --release`` on signoff-12's layout (eco-11); release 1.2
     - +0.008
     - 0.00
     - +0.047
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - power-1
     - ``8dcfce2``
     - ``signoff run --only power`` on eco-11 (release 1.2): 75.70 mW, of which 38.02 mW in the clock network; breakdown by tree, level and cell
     - 
     - 
     - 
     - 
     - 
     - 
   * - tree-1 to tree-7
     - ``8dcfce2`` and clock scripts of ``6bac3ae``
     - tree stage only, from eco-11's placement: the clock network sized with ``buf_2`` to ``buf_16``, no dummy loads, no latency balancing, gate copies on the node above their tap and padding; tree-7 is the flow of ``6bac3ae``, core tree 2.253 to 2.566 ns at slow with Metal4 clock wires
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI at ``8b68847``
     - ``8b68847``
     - ``sh .ci/run`` with an empty HOME in a fresh clone, beside signoff-13 and rebuild-3: CI PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-13
     - ``8b68847`` (views of ``2d8a6aa``)
     - ``make signoff`` from a clean checkout: route-8, eco-12, eco-13 with the sized clock tree; SIGNOFF FAIL on hold at fast (one SRAM data pin) and clock slew at typical (16 pins); clock network 16.91 mW of 54.31 mW; every own check passes
     - +0.061
     - 0.00
     - -0.013
     - 0
     - 0
     - 93,069 (synthesized netlist)
   * - rebuild-3
     - ``8b68847``
     - second clean checkout beside signoff-13, ``make views``: 67 result files byte for byte signoff-13's, ``1_2_yosys.v`` equal but for the checkout path in its ``src`` attributes, GDS equal but for header dates
     - 
     - 
     - 
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - power-2
     - ``8b68847`` (views of ``2d8a6aa``)
     - the power check of signoff-13 on eco-13: 54.31 mW, of which 16.91 mW in the clock network (3,112 cells, 58,846 um2); breakdown by tree, level and cell against power-1
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-14
     - ``7c69d2d``
     - mend step on eco-13 (eco-14) in signoff-13's checkout, then ``make signoff``: SIGNOFF PASS, 31 checks, every own check passes; clock network 16.93 mW of 54.34 mW
     - +0.061
     - 0.00
     - +0.048
     - 0
     - 0
     - 93,069 (synthesized netlist)
   * - rebuild-4
     - ``90b65b0``
     - rebuild-3's checkout brought to ``90b65b0``, ``make views`` (mend step and views only, earlier keys held): 93 result files byte for byte signoff-14's, eco-14 included, ``1_2_yosys.v`` equal but for the checkout path, GDS equal but for header dates; its views equal the committed ones
     - 
     - 
     - 
     - 
     - 0
     - 93,069 (synthesized netlist)
   * - signoff-15
     - ``90b65b0``
     - ``make signoff`` from a clean checkout, every stage from nothing: eco-14 again (MD5 of signoff-14's), SIGNOFF PASS, 31 checks, every own check passes; clock network 16.93 mW of 54.34 mW; 76 result files equal to rebuild-4's
     - +0.061
     - 0.00
     - +0.048
     - 0
     - 0
     - 93,069 (synthesized netlist)
   * - rebuild-5
     - ``1fe0337``
     - release 1.2's commit in a clean checkout through the tree stage: synthesis, floorplan and placement byte for byte signoff-15's, ``1_2_yosys.v`` equal but for the checkout path, the tree that tree-1 recorded for 1.2 (2.395 to 2.785 ns on Metal4 at slow); later stages not run
     - 
     - 
     - 
     - 
     - 
     - 93,069 (synthesized netlist)
   * - release-3
     - ``89ca483``
     - ``signoff run --release`` on signoff-15's build (eco-14): SIGNOFF PASS, 32 checks, the record among them; release 1.3
     - +0.061
     - 0.00
     - +0.048
     - 0
     - 0
     - 93,069 (synthesized netlist)
   * - CI at ``89ca483``
     - ``89ca483``
     - ``sh .ci/run`` with an empty HOME in a fresh clone, at nice 19 beside signoff-15: CI PASS in 18 min
     - 
     - 
     - 
     - 
     - 
     - 
   * - probe-1
     - ``89ca483``
     - the second ECO round's session again on its input, reporting hold at the path memory's ``A_DIN[52]`` around ``repair_timing``: -0.0128 ns before, +0.1016 ns after with the net on a placement estimate and unchanged, -0.0128 ns with the extraction read again (design review C7)
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI at ``770ca3d``
     - ``770ca3d``
     - ``sh .ci/run`` with an empty HOME in a fresh clone, beside probe-1: CI PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - model-1
     - ``54190a2``
     - ``python3 scripts/measure_noise_acquisitions.py`` (``model-1/noise_acquisitions.txt``): noise-only snapshots formed by the channelizer model from white ADC noise, 1,008 a setting, through the acquisition model; the reject rule misses 1% at most settings of the statistics grid, 26% to 31% at the reset ``RATE_STEP`` of 16 from 123 LSB at the ADC
     - 
     - 
     - 
     - 
     - 
     - 
   * - model-2
     - ``54190a2``
     - ``python3 scripts/measure_decode_offsets.py`` (``model-2/decode_offsets.txt``): PSK and GMSK bursts at offsets from a channel's centre, end to end in the model; PSK decoded within 104 bins in every run and never from 110 bins to the edge, GMSK status 0 everywhere with wrong payloads beyond 80 bins
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-20
     - ``9025e27``
     - ``make signoff`` on signoff-19's layout at ``patience = 16``: SIGNOFF PASS, 31 checks, and every own check passes, the core tree's skew over every sink 0.452 ns at slow; every figure but the bench's simulation time equal to signoff-19's
     - +0.234
     - 0.00
     - +0.008
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - signoff-19
     - ``c2f9cc5``
     - ``make views`` with the mend step's hold sessions at every corner, then ``make signoff``: SIGNOFF FAIL on ``rtl`` alone (first read's proof past 58 min beside the other checks, second read left 363 registers unmatched); 30 checks pass, ``slack`` and ``rebuilt`` among them; every own check passes, the core tree's skew over every sink 0.452 ns at slow
     - +0.234
     - 0.00
     - +0.008
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - signoff-18
     - ``9d3aa61``
     - ``make signoff`` with the SRAM clock chains on pad-1's build: SIGNOFF FAIL on hold at SRAM inputs at every corner in both modes (-0.094 ns at slow, -0.044 ns at typical, -0.052 ns at fast) and on ``rebuilt`` (views of eco-16 committed); 29 checks pass, ``frozen`` with the chains among them; every own check passes, the core tree's skew over every sink 0.456 ns at slow
     - +0.234
     - 0.00
     - -0.094
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - pad-1
     - ``9f3c34e``
     - The mend step with SRAM clock chains, tried on the routed layout before the ECO rounds (68 buffers, SRAM pins from 1.407-2.065 to 2.325-2.413 ns at slow on the session's estimate, 202 SRAM inputs given delay cells, routed to 0 violations) and started on the second round's layout (67 buffers, 195 SRAM inputs, setup as eco-16's); neither layout extracted
     - +0.098 (session estimate, before the ECO rounds)
     - 
     - not extracted
     - 0
     - not run
     - 
   * - release-6
     - ``164bd9c``
     - ``signoff run --release`` on signoff-17's build at ``patience = 8``, with the machine to itself: SIGNOFF PASS, 32 checks, the lock and the record among them, nothing pending; ``rtl`` proves every point from its first read (47 minutes). Release 1.4
     - +0.235
     - 0.00
     - +0.052
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - release-5
     - ``a33c384``
     - ``signoff run --release`` on signoff-17's build in its clean checkout, with the machine to itself: SIGNOFF FAIL on ``rtl`` alone, as in release-4 (423 registers unmatched or different after a second, optimised read of the RTL); every other check passes with signoff-17's figures
     - +0.235
     - 0.00
     - +0.052
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - signoff-17
     - ``7ef3993``
     - ``make signoff`` in a clean checkout, in two sittings: SIGNOFF PASS, 31 checks; own checks pass but the listed core tree skew over every sink (1.249 ns at slow). Every database, netlist and view byte for byte eco-16's (76 of 85 result files; ``1_2_yosys.v`` but for the checkout path, GDS and SPEF but for dates), every figure but the bench's simulation time equal to signoff-16's
     - +0.235
     - 0.00
     - +0.052
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - release-4
     - ``afaefd8``
     - ``signoff run --release`` on eco-16's build in the project checkout, beside the clean build of signoff-17: SIGNOFF FAIL on ``rtl`` alone (423 registers unmatched or different after a second, optimised read of the RTL); ``--only rtl`` alone on the same build passes, 6 of 6
     - +0.235
     - 0.00
     - +0.052
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - signoff-16
     - ``e0359b6``
     - ``make signoff`` on eco-16 after the mend step's setup session, in the project's checkout: SIGNOFF PASS, 31 checks; own checks pass but the listed core tree skew over every sink (1.249 ns at slow); clock network 16.62 mW of 54.12 mW
     - +0.235
     - 0.00
     - +0.052
     - 0
     - 0
     - 93,486 (synthesized netlist)
   * - rebuild-6
     - ``e0359b6``
     - eco-16's flow in a second checkout through the tree stage: every database of synthesis, floorplan, placement and tree byte for byte eco-16's, ``1_2_yosys.v`` equal but for the checkout path; later stages not run
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-16
     - ``d95e967``
     - full flow on the RTL with release 1.4's rule and the mends F1 to F4; core tree insertion 2.719 ns at slow on the routed database, so the mend step gained a session for insertion (``e47e3cb``); first sign-off FAIL at -0.033 ns setup at slow and on the frozen clock tree (scan_clk buffer), so the mend step gained a setup session (``e0359b6``) and ran again; signoff-16 on that layout SIGNOFF PASS
     - -0.033 at the first sign-off (-0.099 before the first round's repair, extracted)
     - 
     - -0.740 before repair (extracted)
     - 0
     - 0 router violations
     - 86,364 (synthesis, flow count)

Records without a row here: ``scan-lane-data.rst`` (the scan shift run with the lane data toggling, on eco-1's netlist), ``floorplan-check/`` and ``gray-check/`` (the two own checks on earlier databases and on bad inputs).
