Verification
============

The block is verified against a bit-exact reference model written in Python (``model/brx_model``). The model follows the specification unit by unit, and a whole-receiver model joins the units in the order that their sections state. The top-level testbench drives the lanes from the model's stimulus and compares every record that leaves the message port with the model's records. The testbench itself is described in the Testbench chapter.

Reference model
---------------

The model uses only the Python standard library and numpy. Every unit model computes with integers exactly as the RTL does. Floating point is used only to synthesize the ADC signal, which is then quantized, so the expected records depend only on the ADC words.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``lane``
     - 8b/10b coding, lane receiver, deskew cycle model, character-level link model
   * - ``chan``
     - Channelizer, one call per frame of 512 groups
   * - ``edet``
     - Energy detector and snapshots, one frame step per frame
   * - ``acq``
     - Dechirp, 512-point FFTs, magnitudes and peak search of one snapshot
   * - ``demod``, ``viterbi``
     - Demodulator contexts and the shared decoder, one tick and 64 channel samples per frame
   * - ``ctrl``
     - Record formats, registers and the command engine
   * - ``transmitter``
     - ADC signal synthesis
   * - ``receiver``
     - The whole receiver, stepped frame by frame from the ADC words of a run
   * - ``cases``
     - The testbench cases and their files

The unit tests run with ``python3 -m unittest discover -s model/tests``.

Acquisition statistics
^^^^^^^^^^^^^^^^^^^^^^

The acquisition model tests (``model/tests/test_acq.py``) hold the reject rule to the specification's false-acquisition rate on white snapshots and to its detection figure (Budgets). Snapshots formed as the block forms them, through the channelizer, miss the rate at most settings (run model-1, below the tables). The settings run in a pool of up to eight processes. Each draws its snapshots from its own seed, so the counts do not depend on the number of workers. The class ``NoiseStatistics`` runs 1,000 noise-only snapshots at each setting and allows 18 accepted, the count above which the rate exceeds 1% at 99% confidence. Noise is given in LSB per component in the snapshot. The figures below are those of the tests' functions run at the commit that added them.

.. list-table:: Noise-only snapshots accepted of 1,000 (``NoiseStatistics.test_noise_rarely_accepted``)
   :header-rows: 1

   * - ``RATE_STEP``
     - 5.6 LSB
     - 20 LSB
     - 50 LSB
     - 200 LSB
     - 560 LSB
     - 1,000 LSB
     - Seeds, in column order
   * - 1
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 100 to 105
   * - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 110 to 115
   * - 5
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 120 to 125
   * - 16
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 130 to 135
   * - 40
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 140 to 145
   * - Noise estimate
     - 0
     - 0 to 1
     - 2
     - 10 to 12
     - 29 to 34
     - 52 to 62
     -

At 5.6 LSB the noise estimate was 0 in every snapshot (``test_estimate_zero``). At the steps where adjacent hypotheses are most correlated, 65,535, 21,845 and 13,107, at most 2 of 1,000 were accepted at 20, 50 and 1,000 LSB (``test_correlated_steps``, seeds 500 to 522, the 2 at 65,535 and 1,000 LSB). Full-scale noise of 20,000 LSB, clipped to 16 bits, was accepted in at most 1 of 1,000 snapshots at each ``RATE_STEP`` of 1, 16, 13,107, 21,845 and 65,535, with estimates from 960 to 1,075 (``test_full_scale_noise``, seeds 200 to 204). At a ``RATE_STEP`` of 0 the 32 rows of a grid are equal (``test_rate_step_zero``, seed 301), every peak of 1,000 noise-only snapshots at 1,000 LSB lay at hypothesis 0 and none was accepted (seed 300), and an unchirped burst of 800 LSB was found at its bin and hypothesis 0 and accepted.

The rule is checked on crafted grids. A peak of 7 with S = 16,384, where 16,384 x peak equals 5 x S + 32,768, is rejected, and a peak one LSB higher or S one lower is accepted, and the same holds at a peak of 45,052 (``PeakSearch.test_reject_boundary``). A 3x3 neighbourhood of 224 around a peak of 32 with S = 180,224, where 4,096 x neighbourhood equals 5 x S + 16,384 and the peak term fails, is rejected, and S one lower is accepted (``test_neighbourhood_boundary``). A grid whose S is below 16,384, so that its noise estimate is 0, is decided by S (``test_estimate_zero_uses_sum``).

The detection figure is measured at 1,000 LSB with 40 on-grid bursts at random bins and hypotheses, at amplitudes from 200 to 800 LSB in steps of 25. Every amplitude of one ``RATE_STEP`` uses the same bins, hypotheses and noise. The figure is the smallest amplitude from which every amplitude up to 800 LSB was found at its own bin and hypothesis and accepted in 40 of 40 snapshots.

.. list-table:: Smallest amplitude found and accepted in 40 of 40 (``Detection.test_smallest_detected``)
   :header-rows: 1

   * - ``RATE_STEP``
     - Amplitude
     - Seed
   * - 1
     - 375 LSB
     - 400
   * - 2
     - 375 LSB
     - 401
   * - 5
     - 400 LSB
     - 402
   * - 16
     - 375 LSB
     - 403
   * - 40
     - 400 LSB
     - 404

At the reset ``RATE_STEP`` of 16 the figure is well within the specified 800 LSB, and ``Detection.test_strong_bursts_accepted`` (seed 22) finds and accepts all 40 bursts of 800 LSB.

A burst half a rate step and half a bin off the grid spreads its energy over four cells. ``OffGrid.test_half_step_half_bin`` (seed 600, ``RATE_STEP`` 16, 1,000 LSB) accepts 0, 21, 37 and 40 of 40 such bursts at 1,000, 1,500, 2,000 and 2,500 LSB, and 40 at 3,000 LSB, which it requires. Release 1.3's rule, applied outside the tests to the same 40 bursts, accepted 35 at 1,000 LSB and 40 at 1,500 LSB (Known limits).

The acquisition unit testbench (``tests/unit/acq/run.sh``) compares the RTL's results, reject bit included, with the model's on the grids of ``tests/cases/acq/grids.json``, with one, two and three pipes. They include noise-only grids at each ``RATE_STEP`` of the table, two of them at 5.6 LSB, bursts near the detection figure, grids at full scale and at ``RATE_STEP`` 0, 21,845 and 65,535, and four grids next to the peak term's threshold, found by searching seeds with the model. In ``reject_equal`` 16,384 x peak equals 5 x S + 32,768, in ``accept_by_one`` it is greater by 1, and in ``near_below`` and ``near_above`` the peak lies less than one LSB from 5 x mean + 2. The run also shows that inverting the expected reject bit of ``reject_equal`` fails it.

Transmitter
-----------

The transmitter produces the 12-bit ADC samples at 80 Msps. A burst is a cosine at 20 MHz plus its channel's centre (c x 39.0625 kHz for c < 32, (c - 64) x 39.0625 kHz otherwise) plus its offset, with a Doppler rate applied as a quadratic phase from the burst's first sample. The symbols are those of the demodulator section: an unmodulated preamble, the synchronization word 0xF948 and the rate 1/2 code of the payload and its tail, taken from the demodulator model. A symbol lasts 4,096 ADC samples. PSK symbols hold the differential phase for the whole symbol. GMSK symbols move the phase by the Gaussian frequency pulse of BT 0.5, which is computed at 64 steps a symbol and interpolated to the ADC rate. Each burst is switched on and off with a raised-cosine ramp of 1,024 samples.

A Doppler rate is given in hypothesis steps. A step of ``RATE_STEP`` = s is s x 2^-16 cycle per channel sample per channel sample, which is s x 93,132 Hz/s at 78.125 ksps. Frequency offsets are given in FFT bins of 152.6 Hz.

Gaussian noise of a given rms is added to the sum of the bursts and tones, and the result is rounded, limited to -2,048 to 2,047 and placed in bits 15 to 4 of its container. The even sample of ADC frame d goes to bits 31 to 16 of word d, the odd one to bits 15 to 0. All random values come from numpy generators seeded by the case.

Whole-receiver model
--------------------

Data index and count
^^^^^^^^^^^^^^^^^^^^

The model places everything on the data index d, the transmitter's character count from the first data character after the first alignment. ADC word d is sent as the group of character d. After a core reset the testbench restarts the ADC words at the index given with the release event, and the generator gives the predicted restart index there, so that word d stays the group of character d. The time base count of that group is d less the data index at which the count restarted, which is 0 until a core reset and the restart index of the latest core reset after it. A segment is a stretch of aligned data between two link changes. The channelizer takes whole frames inside a segment, starting at its first group whose count is a multiple of 512, from a cleared state in every segment.

Link changes
^^^^^^^^^^^^

A lane reset in the aligned state ends the segment at its data index and gives event 2 with the lanes in reset. A frame that was not complete at that index is dropped, and ``chan_break`` follows the output of the last complete frame.

After the last release of a lane or core reset, the transmitter sees ``sync_n`` high within 5 to 24 characters. It starts the alignment sequence at the next multiple of 32 and the data 128 characters later. The cases place every release at a position in its multiframe for which the whole window falls before the same multiple of 32, so the restart index is certain. Event 1 carries the frame of the character before the restart, or frame 0 after a core reset. A core reset drops every model state and every record that has not left, and the registers return to their reset values.

The testbench injects errors as follows, and the model applies the same rule to the data. A code error replaces the lane's code group by an invalid one, and a disparity error sends the first character at or after the index whose two disparity columns differ in the wrong column. The running disparity follows the code group actually sent, so each injection is one error. The lane then delivers its last data octet for that character and for every following character that the transmitter replaced by K28.7 or K28.3. A damaged marker is a disparity error on the first K28.3 of the lane's next alignment sequence. It is counted, and alignment takes place on the second multiframe, which leaves the restart index unchanged.

Frame step
^^^^^^^^^^

Each channelizer frame is processed at its channel-0 output, taken to be 324 characters after the frame's last group. Within the step the order is:

#. The channelizer computes the frame's 64 samples and energies.
#. The acquisition result due at this frame tick, if any, is taken, and the snapshots that are full before the step are noted.
#. The demodulator takes its tick with the result, then the 64 samples. Reports and channel releases are produced in queue order.
#. The energy detector frees the snapshot of the result, clears the owned flags of the released channels and runs its frame step.
#. If no grid is running and no result was delivered at this tick, a grid starts on a noted snapshot (the older tag if both are full). Its result is computed at once and delivered at the 48th tick after this one.

A burst report takes the payload written for its context since the context's last report, with the payload length in use at the write. A loss of alignment applies the demodulator's ``chan_break``, then the energy detector's abort and the released channels, and clears the channelizer.

Commands
^^^^^^^^

Commands are executed in file order, each at its offered data index or after the one before it, and after the release of a core reset. A ``CAPTURE`` reserves its snapshot at once and captures the 512 groups from the next multiframe start. A ``RELEASE`` frees the snapshot at once. Register reads return the values at the command's index. The model does not follow ``cmd_ready`` back-pressure from ``msg_ready``.

End of a run
^^^^^^^^^^^^

The run ends at the end index of the case, and the model continues with zero ADC words as the testbench does. The expected records are those that leave before the first gap of 2,500 characters without a record after the end, because the testbench stops after a quiet period that long.

Timing margins
^^^^^^^^^^^^^^

Records must not depend on the phase of ``core_clk`` against the lane clocks. The model therefore checks the following rules for every case, and the generator fails when one is broken:

* Commands that act on the detector or read time-varying registers are at least 48 characters from a frame step, and ``TIME_FRAME`` reads at least 48 characters from a frame boundary.
* A loss of alignment is at least 48 characters from a frame boundary, and no frame output or record falls within 48 characters of a core reset.
* A release is placed so that its realignment falls in one multiframe, and the first data after a core release comes at least 160 characters after it.
* At most two channels are released in one frame step, because further releases reach the energy detector after its step.
* With long ``msg_ready`` stalls (mode 2), no acquisition result comes within three frames of a burst report, because a context stays busy until its report has left.
* No record falls within 48 characters of the end of the run.

Test cases
----------

Every case is written by ``scripts/gen_cases.py`` into ``tests/cases/<case>/``. ``--check`` compares the files on disk with a fresh run and ``--verbose`` lists the model's grids, results and reports.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Skews
     - ppm
     - ``msg_ready``
     - Covers
   * - ``workload``
     - 1,745
     - 1, 4, 0, 6
     - +37
     - long stalls
     - Four overlapping bursts on channels 5, 20, 40 and 54, PSK and GMSK, 34-bit payloads, offsets up to 85 bins, Doppler rates of -2 to +2 steps, a third and fourth burst waiting for a snapshot, all four contexts busy, a fifth burst on channel 0 discarded with status 4 and its channel released, a dump of a full burst snapshot
   * - ``sweep_plus_2``, ``sweep_plus_3``, ``sweep_plus_4``
     - 24
     - 1, 1, 5, 8; 6, 2, 1, 0 and 8, 3, 5, 0
     - +100
     - ready
     - Six wideband captures, full dumps from first entries 5 to 85 with message holds inside them, releases, alternating snapshots, a ``DUMP`` of a capturing snapshot and a ``RELEASE`` of a free one, both refused
   * - ``sweep_minus``, ``sweep_minus_2``, ``sweep_minus_4``
     - 24
     - 8, 5, 0, 2; 4, 0, 1, 6 and 0, 0, 3, 8
     - -100
     - ready
     - As above
   * - ``reset_core``
     - 572
     - 0, 8, 3, 5
     - +100
     - ready
     - Core reset during a burst capture, reads in the first cycles after the release, registers written again, the burst captured again from a cleared channelizer and its snapshot dumped, with the tag in the new time base
   * - ``reset_lane0``
     - 582
     - 0, 6, 2, 4
     - -100
     - ready
     - Reset of the reference lane during a capture, the capture aborted, the time base kept on lane 1, ``STATUS`` and ``TIME_FRAME`` during the outage, a read at the release, the burst captured again and its snapshot dumped, with the tag in the unbroken time base
   * - ``reset_lane2``
     - 47
     - 5, 1, 8, 0
     - -100
     - ready
     - Reset of lane 2 during a capture, reads during the outage and at the release, a wideband capture and dump after the realignment, the burst captured again
   * - ``psk_gmsk_edge``
     - 840
     - 0, 2, 5, 1
     - -52
     - 50%
     - A GMSK burst on the edge between channels 12 and 13, captured in both, decoded in one and discarded as a duplicate in the other, with a ``RATE_STEP`` of 5. A PSK burst 85 bins (13 kHz) from its channel centre is decoded in ``workload``.
   * - ``errors``
     - 640
     - 3, 0, 7, 2
     - +60
     - ready
     - A code error, a disparity error, a lane outage that interrupts a tracked burst (status 2), a damaged marker in the realignment, a code error on lane 1, the error counters read and cleared one lane at a time, ``STATUS`` after the report, an unknown opcode. A dump of the acquired snapshot is in progress at the outage, and ``msg_ready`` is held low for 1,500 cycles, so that the dump, the lane event and the report wait together.
   * - ``acq_threshold``
     - 629
     - 2, 0, 4, 1
     - -25
     - ready
     - Release 1.4 only. Two grids at the channel noise of the cases, where the noise estimate is 0. Neither a carrier this weak nor the noise ever crosses the energy threshold, so a tone pulse on channels 9 and 49 raises their energies with detection off, and a ``CONTROL`` write enables detection at frame 17, once the channelizer's history no longer holds the pulse. Both snapshots (tags 18 and 19) therefore start after it. Channel 9 carries 0.09 LSB at the ADC, one rate step off zero at a ``RATE_STEP`` of 1, and its grid gives peak 5 and neighbourhood 15 at bin 0, hypothesis 17 against reject levels of 4.51 and 14.04 (S = 8,228). It is accepted and ends with status 1, because a ``SYNC_TIMEOUT`` of 2 symbols ends a search for the synchronization word that a carrier this weak does not pass. The snapshot of channel 49 holds noise alone, about 6 LSB per component, and gives peak 3 and neighbourhood 10 against 4.29 and 13.15 (S = 7,496), so it is rejected with status 5. ``RATE_STEP`` is written to 2 four frames into the first grid, and only the second grid uses it. At a step of 1 the second grid would give bin 54, hypothesis 0 and peak 2 in place of bin 510, hypothesis 30 and peak 3, and the first grid at a step of 2 would be rejected. The grids' figures are those of ``scripts/gen_cases.py --verbose acq_threshold`` on release 1.4's sources.

The sweep cases cover the skew range by six skew sets. Each skew from 0 to 8 characters behind the earliest lane is reached at +100 ppm and at -100 ppm by exactly one lane, and ``sweep_plus_4`` and ``sweep_minus_4`` put their last lane within 0.05 of a character of 8, as the lane skew sweep document shows run by run. Each lasts 12,288 characters, in which the lane phase walks more than one character against ``core_clk`` at 100 ppm, and starts at lane phases drawn from the case's seed. A dump of a full burst snapshot checks the channel samples and the tag without waiting for the burst's report, so the reset cases end soon after their second capture. The reset and error cases add a tone of 600 LSB at 30 MHz, which the decimator's null at 10 MHz from the IF removes exactly. It keeps the high octets changing, because a lane reset can let up to three stale characters through before the deskew unit sees it, and a stale K28.3 or K28.7 would be counted as an error or taken as a loss of step.

Case files
----------

Every file is plain hex text for ``$readmemh``, one value a line, with the first line ``// generated by scripts/gen_cases.py``.

.. list-table::
   :header-rows: 1

   * - File
     - Bits a line
     - Content
   * - ``params.hex``
     - 32
     - Skew of lanes 0 to 3 in characters, ppm of the lane clocks against ``core_clk`` in units of 0.01 ppm (signed), phase of lanes 0 to 3 in ps, data characters to run, ``msg_ready`` stall mode (0 none, 1 periodic 50%, 2 long stalls), ``PAYLOAD_BITS``, seed
   * - ``adc.hex``
     - 32
     - ADC word of each data index, lane 0's octet in bits 31 to 24
   * - ``events.hex``
     - 96
     - Kind (95 to 88), lane (87 to 80), value (79 to 48), data index (47 to 0), in index order
   * - ``commands.hex``
     - 64
     - Data index from which the word is offered (63 to 32), command word (31 to 0)
   * - ``expect_burst.hex``, ``expect_lane.hex``, ``expect_command.hex``
     - 68
     - ``msg_last`` (64) and the record word (63 to 0), in the order in which the group's records leave, ended by a line of 17 hex F
   * - ``expect_command_mask.hex``
     - 68
     - One line per line of ``expect_command.hex``, 1 where the word must match

.. list-table:: Event kinds
   :header-rows: 1

   * - Kind
     - Event
     - Value
   * - 1, 2
     - Lane reset asserted, released
     - 
   * - 3, 4
     - Core reset asserted, released
     - ADC index of the first data character after the realignment
   * - 5, 6
     - Code error, disparity error on the lane's character
     - 
   * - 7
     - Marker damaged on the lane's next alignment sequence
     - 
   * - 8
     - End of run
     - 
   * - 9
     - ``msg_ready`` held low
     - Core cycles

Lane event records carry a time frame sampled in ``core_clk``, so bits 31 to 0 of their word may differ from the expected value by one. A completed wideband capture's command record (status 3) has bits 30 to 0 masked. A dump of a wideband capture appears in ``expect_command.hex`` as its header alone, with ``msg_last`` 0 and bits 31 to 0 masked. The testbench takes the record's length from the header and checks the entries against ``adc.hex`` from the start count of the capture record. The testbench's own reads (``ID`` after every core reset and ``GRID_CYCLES_MAX`` at the end) are not listed.

Netlist and layout checks
-------------------------

Sign-off simulates the bench on the synthesized and final netlists and judges timing, power and the layout. Four scripts of the project cover what it leaves out. Each ends with ``RESULT PASS`` or ``RESULT FAIL`` and exits non-zero on a miss, a missing file or a line it cannot parse.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Seen to fail on
   * - ``tests/scan/run.sh [NETLIST]``
     - Traces each of the eight chains in the netlist from ``scan_in`` to ``scan_out`` through scan flops, buffers and lockup latches, compares them with ``scan_chains.txt`` from the flow, requires every scan flop on a chain, and shifts random, all-zero, all-one and alternating patterns through all chains at once in ``shift`` conditions (``test_mode`` and ``scan_en`` high, ``rst_n`` high, lane resets low)
     - a rewired ``SCD`` pin (chain broken), a scan enable tied low (3,174 mismatches), a chain list with a wrong length
   * - ``tests/xprop/run.sh [NETLIST]``
     - Four-state simulation in Icarus, on the RTL or a netlist, through reset and 400 idle core cycles and one register read. ``cmd_ready``, ``msg_valid``, ``msg_last`` and ``sync_n`` are never unknown after the third cycle of reset, and ``msg_data`` only while ``msg_valid`` is low
     - ``msg_valid`` left out of its reset, in a copy of the RTL and of the netlist
   * - ``scripts/report_gray_buses.tcl``
     - Slowest bit (launch clock pin to capture ``D``, limit 4.0 ns) and bit-to-bit spread as the synchronizer sees it (arrival at each first stage's ``D`` less that stage's clock arrival, limit 1.0 ns) of the eight Gray pointer buses, from a SPEF at one corner a session
     - a SPEF with 0.88 pF more on one Gray bit, a SPEF without that bit's net, no SPEF
   * - ``scripts/report_clock_trees.tcl``
     - Insertion and skew over every sink of the core tree, SRAM clock pins included (limits 2.7 and 0.6 ns), and of each lane tree (2.7 and 0.5 ns), from the latency at every sink. The skew over the core tree's registers alone and the range of its SRAM clock pins are printed below its line
     - the placed database, which has no tree
   * - ``scripts/report_utilization.tcl``
     - Die and core outline, cell and macro area, utilization and cell counts, with the 4.5:1 aspect held within 1%
     - an aspect of 4.0, a missing database

In eco-16 the SRAM clock pins are early, so the core tree misses its skew limit over every sink. In the report of eco-16 (signoff-17, own checks) the core tree's sinks arrive at 1.390 to 2.639 ns at slow, a skew of 1.249 ns against 0.453 ns over the registers alone, and at 0.593 to 1.087 ns at fast, a skew of 0.494 ns. In the layout that the flow builds now, whose mend step pads the SRAM clock pins, the sinks arrive at 2.186 to 2.638 ns at slow, a skew of 0.452 ns with the SRAM clock pins at 2.409 to 2.554 ns, and at 0.910 to 1.088 ns at fast, a skew of 0.177 ns; ``clock_trees_slow`` and every other own check pass (signoff-19, own checks).

The floorplan check (``scripts/check_floorplan.tcl``), which CI runs on the placed database, also holds the scan targets. Every flop must be a scan flop and every latch a lockup latch (``sg13g2_dllrq_1`` named ``scan_lockup_*``), and the flow must set eight chains both at scan replacement and at stitching, with eight ``scan_in`` and eight ``scan_out`` pins on the block. The flow scripts are read from ``BRX_FLOW`` (``flow`` by default). ``tests/floorplan/run.sh [PLACED_ODB]`` runs the check on the database, on a copy of it with one scan flop put back to its plain twin, and on a copy of the flow scripts that sets seven chains, and passes only when the first passes and each copy fails on its own line alone.

On eco-16's final netlist, the scan run traced and shifted all eight chains with no mismatch, and the four-state run saw no unknown control output after reset (signoff-17, own checks). Sign-off's gate simulation passed its 12 runs on the synthesized netlist and its 12 runs on the final netlist (signoff-17).

The scan run uses two-state cell models that it writes from the typical Liberty at run time, because Verilator cannot run the kit's flop primitives. ``SIMULATOR=icarus`` runs it with the kit's four-state models instead, which takes about 18 minutes. Shift is simulated with zero delay, so hold at the lockup latches rests on timing analysis. The kit's flop models in Icarus get a 0.1 ns delay on ``Q`` in a wrapper, because with zero delay a flop behind a clock tree can take its neighbour's new value. For the four-state run, Yosys elaborates the RTL first because Icarus cannot read some of its assignment patterns, so ``if`` and ``case`` become multiplexers there, which pass unknowns more readily than the source. The lane inputs stay at 0 in that run, so no lane traffic is checked for unknowns.

Surviving mutants
-----------------

The sign-off mutant check runs the top-level testbench alone. Each of the six mutants that survived it in run signoff-1 was applied by hand to a copy of the RTL and answered with a unit test. The unit ``run.sh`` scripts of the lanes, energy detector, acquisition, demodulator and command unit take their RTL folder from the variable ``RTL`` (``rtl`` by default), so that the same run can be pointed at the copy. Five of the six are now shown by a unit run that passes on the RTL and fails on the copy. CI runs the unit testbenches, but the sign-off mutant check does not, so its figures in Known limits stand until it is run again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the top-level cases miss it
     - Unit run that shows it
     - Failure on the mutated copy
   * - ``zero_cross`` inverted in ``brx_edet_trigger``
     - The inverted output also feeds the register's hold path, so the value read flips in every cycle. With one channel output every second cycle, as the channelizer sends them, it reads correctly at channel 63.
     - ``edet``, with the channel outputs paced at 2, 3, 2 and 1 cycles in successive frames, because the port fixes only their order
     - ``states: FAIL at line 3``, where channel 0 is allocated a snapshot in a frame in which it does not cross
   * - ``odd_rate[1]`` stuck at 1 in the second acquisition pipe
     - The cases use a ``RATE_STEP`` of 2, at which this bit is 1 for every odd hypothesis, or of 5 with the burst at rate 0
     - ``acq``, ``PIPES`` 2 and 3. The grids at ``RATE_STEP`` 16 and 40 already fail on it, and the grid ``odd_step`` (``RATE_STEP`` 5, burst at hypothesis 19) was added.
     - ``MISMATCH case 9: bin 300 hypothesis 19 peak 1368``, against a peak of 2024 from the model
   * - Second stage of lane 2's reset synchronizer left out of the reset
     - The testbench cannot stop a lane clock, and with the clock running the lane domain enters reset one edge late
     - ``lane``, run ``lane_reset``, which now stops each lane's clock together with its reset and checks that the lane domain is in reset at once and stays there. The runs ``core_reset`` and ``test_mode`` already fail on it.
     - ``FAIL 120194919000 lane 2 domain not reset at once with its clock stopped``
   * - ``dump_address[3]`` stuck at 0 in a dump's body
     - The bit is cleared while the dump header waits, and every dump in the cases starts at an entry whose bit 3 is 0
     - ``ctrl``, unchanged, whose dump of four entries from entry 510 already fails on it
     - ``command records: FAIL at record 44``
   * - ``push`` inverted in the logic of ``lost_pending`` in ``brx_demod``
     - A lost discard needs the message port stalled for a whole grid, and no case does this
     - ``demod``, new case ``lost``, in which ``report_ready`` is held low while two results are rejected behind a waiting discard report
     - ``MISMATCH in channel releases``, where the lost channel is released in every cycle until the next push
   * - ``branch`` never reset in ``brx_vit``
     - Not shown by any stimulus
     - None, as below
     - No failure in two-state, random-initial or four-state runs

The ``branch`` register of the decoder is loaded with every request in the idle phase and read only by the exchange and trellis step that follow, so its value after reset never reaches a port. The ``demod`` unit run on the mutated copy was repeated with random initial values (Verilator ``--x-initial unique`` and ``+verilator+rand+reset+2``, seeds 1 to 5, cases ``contexts``, ``interrupt`` and ``lost``) and in four-state Icarus on the unit as elaborated by Yosys (the same three cases). Every run matched the model with no unknown value on the logged outputs, so this mutant remains a survivor.

Known limits
------------

* The channelizer never processes time frame 0, which the time base leaves unmarked (Lane receivers and deskew). The model starts at time frame 1 as well.
* The block reports no all-lanes-in-reset event for lanes still in reset when a core reset ends (Lane receivers and deskew, Link checks and errors), and the whole-receiver model and the deskew model follow it. The lane unit run ``all_reset`` releases the core reset with all four lanes in reset and checks that exactly one event 3 has been reported by the end of its later reset of all four lanes.
* A channel released at the end of a decoded burst can trigger again on the burst's decaying energy. The cases end before such a second capture is reported.
* The model clears the owned flag of a channel released at the tick of frame f before the energy detector's step of frame f, one step earlier than the block (Energy detector, Frame step). A released channel that was kept in frame f-1 therefore triggers in the step of frame f in the model, but in the block only in the step of frame f+1 and only if it is kept again in frame f. Such triggers occur in ``workload`` and ``psk_gmsk_edge``, after their last command and too late for their captures to fill before the case ends, so no record of the cases depends on them.
* The block sets ``STATUS`` bit 0 at the alignment on the markers and bit 1 when ``sync_n`` rises before the alignment sequence (Interface, Registers), but the model takes both as low until the first data group. The block also accepts a ``CAPTURE`` from the alignment on, which the model refuses until the first data group. No case reads ``STATUS`` or sends ``CAPTURE`` there.
* The model has no ``msg_ready`` and ignores message holds, because they only delay records and the order between groups is free. A hold must therefore end before a waiting report would keep a context from being reused.
* Some faults are not reached by any case. A discard that arrives while the previous discard report is still waiting needs the message port stalled for a whole grid, and no case does this. No case ends an alignment sequence unaligned (event 4), because the model does not predict the realignment that follows. The testbench cannot stop a lane clock, so a lane reset that falls while the recovered clock is stopped is not tested. The only case with a ``RATE_STEP`` that is not 2 modulo 4 (``psk_gmsk_edge``) has its burst at rate 0, so an error in the dechirp of the odd hypotheses, which the second pipe computes, does not change its result. A rate of one step moves that burst into one channel and loses the duplicate capture that the case is for. The unit tests of the lanes, acquisition and demodulator cover the stopped lane clock, the odd rate steps and the lost discard.
* The sign-off mutant check (``signoff run signoff/brx.toml --only mutants``, run signoff-1) caught 26 of the 30 mutants drawn over all modules and 18 of the 20 in control logic, and passed the control-logic bar. The survivors over all modules are a never-reset branch register in the Viterbi decoder (``brx_vit``), the inverted ``zero_cross`` of the trigger (``brx_edet_trigger``), ``odd_rate[1]`` stuck at 1 in the second acquisition pipe, which only an odd hypothesis at a ``RATE_STEP`` other than 2 modulo 4 shows, and the second stage of lane 2's reset synchronizer left out of the reset, which only a stopped lane clock shows. In control logic, ``dump_address[3]`` stuck at 0 in a dump's body and the inverted push of the lost-discard flag survive. All but the branch register are now shown by unit tests, as the section Surviving mutants describes.
* The false-acquisition rate of 1% is met only on white noise-only snapshots, which the model tests draw. On snapshots formed by the channelizer from white ADC noise it is missed at most settings of the statistics grid, up to 100% at ``RATE_STEP`` 1 and 26% to 31% at the reset step of 16 (Specification, False acquisitions; run model-1). No test holds the rule to such snapshots.
* Bursts off the grid of rates and bins are detected later than with release 1.3's rule, because the neighbourhood term's factor of 20 is set by the most correlated steps: at the reset ``RATE_STEP`` of 16, a burst half a step and half a bin off the grid is accepted in 40 of 40 snapshots from 2,500 LSB against 1,500 LSB before (Acquisition statistics). The on-grid detection target is met with margin.
* No test resets the core in the middle of an acquisition grid. The case ``reset_core`` resets before any grid and the acquisition unit testbench only at time 0.
* A reset of all four lanes for one character in the same cycle gives a lane event record that the model and the block disagree on (bench case built on ``realign_quick``, not kept): the model appears to take same-index resets one lane at a time. The bench holds no such case.
* For any snapshot, 5 x S + 32,768 stays below 2^28, because the FFT scales by 1/512 and no row can hold more energy than a full-scale snapshot. A mutant of bits 28 to 32 of the two 33-bit comparisons therefore cannot be shown by any input.
* The cases add up to 4,570 frames, or 6.9 million core cycles.
