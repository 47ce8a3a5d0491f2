Testbench
=========

The top-level testbench ``brx_tb`` drives BRX through its ports only. It models the ADC's JESD204B transmitter on the four lanes, sends command packets, and checks every record against the reference model's prediction. It was written from the specification and the Interface chapter, not from the RTL. The design is instantiated once as ``dut``, with no parameter overrides, no hierarchical references into it, no DPI and no file output. Each run reads one case folder, made by the case generator from the reference model, and ends with ``BENCH PASS`` as its last line or with ``BENCH FAIL`` and the reason for the first mismatch.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Module or package
     - Contents
   * - ``tb/brx_tb_pkg.sv``
     - ``brx_tb_pkg``
     - 8b/10b encoder written from the 5b/6b and 3b/4b tables of the standard, running-disparity rules, control characters and record types
   * - ``tb/brx_tb_transmitter.sv``
     - ``brx_tb_transmitter``
     - Lane clocks, lane resets, the transmitter, per-lane skew, encoding and error injection, case loading, events
   * - ``tb/brx_tb.sv``
     - ``brx_tb``
     - ``core_clk``, ``rst_n``, the command driver, ``msg_ready`` stalls, port checks, the record checker, the end of run and the watchdog

The bench builds with Verilator (``--binary --timing``) and with Icarus (``-g2012``), both at a timescale of 1 ns/1 ps. It runs from the project's root.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Drive
   * - ``core_clk``
     - Period from ``+period_ns`` (8.333 ns by default), first rising edge at half a period
   * - ``rx_clk0`` to ``rx_clk3``
     - One character period of three core periods divided by (1 + ppm), each lane shifted by its own phase, rising edges placed from absolute times so that rounding does not accumulate
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``
     - Held at 0, because every run is functional
   * - ``rst_n``
     - Low for the first 100 ns, then driven by core reset events
   * - ``lane0_rst_n`` to ``lane3_rst_n``
     - Low at the start, released at the first falling edge of each lane clock at least three characters after ``rst_n`` rises, then driven by lane reset events

Lane data and lane resets change at the falling edge of their lane clock, half a character away from the sampling edge. A lane reset is therefore released synchronously to its recovered clock, as the PHY does. Command words and ``msg_ready`` change by non-blocking assignment at the rising edge of ``core_clk``.

Transmitter
-----------

One transmitter step is taken per character, half a character ahead of the lanes' rising edges. It samples ``sync_n`` through two flip-flops and decides the character that every lane sends:

- While ``sync_n`` is seen low, K28.5 on every lane.
- After ``sync_n`` is seen high, K28.5 up to the next boundary of the transmitter's own multiframe counter, which runs freely from the start of the run in multiframes of 32 characters.
- The initial alignment sequence of four multiframes. Position 0 of each multiframe is K28.0, position 31 is K28.3, position 1 of the second multiframe is K28.4, and every other position carries its index in the sequence (0 to 127) as a data octet.
- Data. Lane N sends byte N of the adc.hex word, lane 0 taking bits 31 to 24. An octet equal to the lane's octet one frame earlier is sent as K28.7, or as K28.3 at position 31 of the multiframe. The first data character after a sequence is never replaced, because the character before it is not data.

The data index d counts transmitter characters from the first data character after the first alignment sequence, which is d = 0. It runs on through resets and resynchronization, so the ADC content of the data index current at the end of an alignment sequence is sent, and characters lost to an outage are never sent. After a core reset the adc.hex index is re-based once, so that the first data character after the realignment carries the entry given by the release event, and later ones follow it.

Each lane sends the transmitter's character from its skew in characters earlier, and K28.5 before the start. Every lane keeps its own running disparity, starting negative, and updates it from the code group actually sent by the sub-block rules of the standard. The encoder was checked once, by a test that is not kept in the project, against 15 code groups from the standard's tables, over all data and K28 characters in both columns for disparity, column choice and unique decoding, and for a run length of at most 5 over 200,000 random characters.

Case files
----------

A case is the folder ``tests/cases/<case>/``, chosen by ``+case=<case>``. ``+case_root=<folder>`` replaces ``tests/cases`` for a case kept elsewhere. Every file is read with ``$readmemh`` and holds one hexadecimal value a line. A first comment line is allowed. A missing file, an end line that is missing, or a file that is too short is a failure.

.. list-table::
   :header-rows: 1

   * - File
     - Values
     - Contents
   * - ``params.hex``
     - 12 of 32 bits
     - Skew of lanes 0 to 3 in characters (0 to 8), ppm of the lane clocks against ``core_clk`` in units of 0.01 ppm (signed), phase of lanes 0 to 3 in ps (0 to 24,999), data characters in the run, ``msg_ready`` stall mode, ``PAYLOAD_BITS`` and a seed
   * - ``adc.hex``
     - 32 bits a data index
     - The group {lane 0, lane 1, lane 2, lane 3} for index d, even sample in bits 31 to 16. Indices beyond the file are sent as zero.
   * - ``events.hex``
     - 96 bits, in order of index
     - Kind (95 to 88), lane (87 to 80), value (79 to 48) and data index (47 to 0)
   * - ``commands.hex``
     - 64 bits
     - Data index (63 to 32) from which the word may be offered, and the command word (31 to 0), in the order in which they are offered
   * - ``expect_burst.hex``, ``expect_lane.hex``, ``expect_command.hex``
     - 68 bits, ended by 17 hexadecimal Fs
     - Bit 64 ends a record in the file, bits 63 to 0 are the record word. Each group lists its records in the order in which they must leave.
   * - ``expect_command_mask.hex``
     - 68 bits, ended by 17 hexadecimal Fs
     - One line for each line of ``expect_command.hex``, 1 where the word must match, bit 64 masking ``msg_last``

Events apply in the transmitter step whose data index reaches theirs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Event
     - Action
   * - 1
     - Lane reset asserted
     - The lane's reset falls at the falling edge of its clock in that character. The lane keeps sending.
   * - 2
     - Lane reset released
     - The lane's reset rises at the falling edge of its clock in that character.
   * - 3
     - Core reset asserted
     - ``rst_n`` falls at the time of the transmitter step, asynchronously to ``core_clk``.
   * - 4
     - Core reset released
     - ``rst_n`` rises. The value is the adc.hex index sent as the first data character after the realignment.
   * - 5
     - Code error
     - The character of that index is replaced on the lane by the invalid code group 111110 0000 (``abcdei fghj``).
   * - 6
     - Disparity error
     - The first character of that lane at or after the index whose two columns differ is sent from the wrong column.
   * - 7
     - Marker damaged
     - The first K28.3 of the lane's next alignment sequence is sent from the wrong column.
   * - 8
     - End of run
     - The run ends and the drain starts.
   * - 9
     - Message hold
     - ``msg_ready`` is held low for the value in ``core_clk`` cycles, over any stall mode.

Commands and stalls
-------------------

Command words are offered with ``cmd_valid`` in file order once the data index has reached theirs, and each is held until it is taken. The bench offers its own ``READ`` of ``ID`` (0x00) from the assertion of every core reset, so that a word stands at the port in the first cycle after the release. That word must not be taken while ``cmd_ready`` is low, and its record must be the first command-caused record after the release, with the value 0x4252_5801. The bench never places its own word between a ``WRITE`` header and its data word. A file word that had not been taken when a core reset was asserted is offered again after the bench's own read, so the cases place no command packet across a core reset.

.. list-table:: ``msg_ready`` stall modes
   :header-rows: 1

   * - Mode
     - ``msg_ready``
   * - 0
     - Always high
   * - 1
     - High in every second cycle
   * - 2
     - Low for 1,000 to 3,999 cycles after every 8,192 cycles high, the length drawn from a 32-bit LFSR seeded by the case's seed

A message hold (event 9) places a stall at a known data index. It is used to make records of several sources wait at once, so that the arbiter must resume a record while other sources have words ready, and to stop the snapshot reads of a dump in its middle.

Checks
------

At every rising edge of ``core_clk`` the bench checks the ports:

- From the second edge of a core reset, ``cmd_ready``, ``msg_valid`` and ``sync_n`` are 0.
- At the first edge after the release, ``cmd_ready`` and ``msg_valid`` are 0.
- Outside a core reset, ``sync_n``, ``cmd_ready``, ``msg_valid`` and ``msg_last`` are never unknown, nor is ``msg_data`` while ``msg_valid`` is high.
- A word offered while ``msg_ready`` is low stays offered, unchanged, until it is taken.
- ``sync_n`` is low once any lane has been in reset for more than 8 core cycles.

Records are collected from the words taken, a record ending at ``msg_last``. The length in the header must equal the number of words. Records are then split by type and compared word by word with their group's file:

- Burst reports (type 1) must match exactly.
- Lane events (type 4) must match, except that bits 31 to 0, the time frame sampled in ``core_clk``, may differ by one.
- Register, dump and command records (types 2, 3 and 5) form one group, compared under the mask.

Every ``DUMP`` packet sent must be answered, in order, by a dump record or a command record with opcode 4. A dump record must carry the snapshot and first entry of its packet, and one word for every two entries. A command record of status 3 (wideband capture complete) stores, for its snapshot, its aligned-group count and the adc.hex index of the first data character of the latest alignment. A dump whose expected header has bits 31 to 0 masked is a wideband dump, and its file entry is the header alone. Its start count must equal the one stored at the capture, and entry ``a`` must equal adc.hex at the stored index plus the start count plus ``a``. An odd count leaves bits 31 to 0 of the last word zero.

A record of an unknown type, and a record beyond the last expected one of its group, fail the run. The words of a record cut by a core reset are dropped.

End of run
----------

The run is over when the data index reaches the number of data characters in params.hex, or at an end event. Then every expected record must arrive, and every command must be sent, within 200,000 core cycles. Then 7,500 core cycles (2,500 characters) must pass without any record beyond those expected. The bench then reads ``GRID_CYCLES_MAX`` (0x0B), whose record is the last command-caused record and is not in the expect file, and prints:

.. list-table::
   :header-rows: 1

   * - Line
     - Value
   * - ``FIGURE cycles N``
     - ``core_clk`` cycles from the start of the run
   * - ``FIGURE grid_cycles N``
     - Bits 19 to 0 of ``GRID_CYCLES_MAX``, printed only when they are not zero, that is, when an acquisition grid has completed since the last core reset

and then ``BENCH PASS``. A watchdog ends the run with ``BENCH FAIL`` at 20 us plus the run's data characters and 8,192 more at the character period, plus the drain, quiet and reply bounds of 227,500 core cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+case=workload``
     - Sustained workload of five bursts, four of them overlapping at the start, with 34-bit payloads and long ``msg_ready`` stalls, at +37 ppm. Gives ``grid_cycles`` and the activity for power.
   * - ``+case=sweep_minus``, ``+case=sweep_plus_2``, ``+case=sweep_minus_2``, ``+case=sweep_plus_3``, ``+case=sweep_plus_4``, ``+case=sweep_minus_4``
     - Lane skew over 0 to 8 characters at +100 and -100 ppm with random lane phases. Six wideband captures a run, each dumped in two halves from a first entry that is not a multiple of 16, with message holds inside the dumps, and checked bit-exact against adc.hex. A refused ``DUMP`` and a refused ``RELEASE``.
   * - ``+case=reset_core``
     - Core reset alone in mid-burst, with an access in the first cycle after it ends and the realignment that follows
   * - ``+case=reset_lane0``, ``+case=reset_lane2``
     - Reset of one lane alone in mid-traffic, the realignment, and the time tag of a later burst
   * - ``+case=psk_gmsk_edge``
     - GMSK burst at a channel edge with ``msg_ready`` low in every second cycle, at -52 ppm, with a ``RATE_STEP`` of 5
   * - ``+case=errors``
     - Code and disparity errors, a damaged marker and a lane outage, read back from ``LANE_ERRORS0`` to ``LANE_ERRORS3`` and cleared one lane at a time, with an unknown opcode. A dump, the lane event and the interrupted burst report meet behind a message hold.
   * - ``+case=acq_threshold``
     - Release 1.4 only, as an extra bench (Limits). Two acquisitions at the reject rule's levels with the channel noise of the cases, where the noise estimate is 0: a weak carrier accepted just above both terms of the rule and a snapshot of noise alone rejected. Detection is enabled by command after a tone pulse has raised the two channels' energies, and a ``RATE_STEP`` write during the first grid takes effect only in the second.
   * - ``+case=realign_quick``
     - Extra bench (Limits). Two resets of lane 0 for one character, at data indices 353 and 358 of a frame, at 0 ppm with one character of skew. The realignment ends at the next frame boundary, so the channelizer's clear must end within about 470 cycles of the loss for that frame to be taken. A frame start skipped during the clear fails the run through the channelizer's assertion.

The content of each case is set by the case generator from the reference model. Every run appends ``+period_ns`` last.

Limits
------

All twelve runs pass on the RTL, bit-exact against the model, in the bench check run on commit ``281510b`` (``signoff run signoff/brx.toml --only bench -j 2``). Twelve runs are the most that the sign-off design check accepts, and ``signoff run signoff/brx.toml --only design`` passes on the same commit. The six sweep runs take about 0.55 s each (Lane skew sweep). Before the RTL existed, the bench was run against a behavioural stand-in with the ports of ``brx``, which is not part of the project. With that stand-in the checker was seen to pass on correct records and to fail on a wrong register value, a lane event time off by two, a missing record, an extra record, a corrupted and an unrestored wideband dump entry, ``cmd_ready`` high in the first cycle after reset, a record word changed under a stall, an unknown ``msg_last`` (Icarus only, because Verilator has no unknown values), a missing case file and an expect file without its end line, and the watchdog was seen to fire.

On Verilator with a design that does nothing, the bench alone simulates about 2.8 ms of run time a second, because every character takes about 15 scheduled time points on five unrelated clocks. The run lengths of the cases therefore decide whether all runs together stay within their time budget. With the RTL the twelve runs take 89.2 s in the bench check run on commit ``281510b``, well over the 40 s that keeps gate simulation and the mutant check quick, and the workload alone takes about 33 s.

``acq_threshold`` is an extra bench of the sign-off configuration (``signoff/brx.toml``), because the design description already holds the twelve runs that the sign-off design check accepts. The sign-off bench check runs the twelve alone, and the coverage and mutant checks run the extra benches too. The case passes in the coverage check of signoff-17, where it simulates 974,156 core cycles, because its two snapshots need 512 frames of capture before the first grid. It is the only run that catches ``odd_rate[1]`` stuck at 1 in the second acquisition pipe, because its carrier lies at an odd hypothesis with a ``RATE_STEP`` of 1.

``realign_quick`` is an extra bench of ``signoff/brx.toml`` too, so the sign-off bench check does not run it and the coverage and mutant checks do. It passes in the coverage check of signoff-17. The model warns of a loss within 48 groups of a frame boundary, so a loss just after a frame's last group cannot be a bench case. That timing is tested in the channelizer unit testbench.

Unit testbenches
----------------

The unit testbenches (``tests/unit/<unit>/run.sh``) drive one unit each and compare it with the model. The channelizer, acquisition and demodulator scripts end with a non-zero status on any mismatch, missing output or failed assertion. These cases test the timing of loss of alignment, the acquisition FFT at full scale and allocation in the demodulator:

.. list-table::
   :header-rows: 1

   * - Unit
     - Case
     - Checks
   * - Channelizer
     - ``last_group`` (``vectors.py --after-last-group``)
     - ``stream_aligned`` falls 1 to 5 cycles after the cycle in which a frame's last group is taken, for 1,500 cycles each time. The frame is output in full, ``chan_break`` follows its channel 63 and the unit resumes at the first frame start after alignment returns, bit-exact against the model.
   * - Channelizer
     - ``quick_realign`` (``vectors.py --quick-realign``)
     - ``stream_aligned`` falls at groups 338 to 414 of a frame, so the next frame start comes 294 to 522 cycles after the fall, and rises one group before that frame start or with it. The frame is taken, bit-exact against the model.
   * - Channelizer
     - ``early`` (``vectors.py --early-start``)
     - The first frame start comes about 35 cycles after the core reset, within the clear, and the assertion on a skipped frame start must fire.
   * - Acquisition
     - ``butterfly_full_scale`` in ``tests/cases/acq/grids.json``
     - A burst at bin 441 and hypothesis 17 with ``RATE_STEP`` 1, where snapshot words 20, 148, 276 and 404 are set to full scale, so that the imaginary part of hypothesis 17's radix-4 sum y1 in pass-1 group 20 is 131,070. The result must equal the model's with one, two and three pipes.
   * - Acquisition
     - ``nbh_equal``, ``nbh_accept_by_two`` in ``tests/cases/acq/grids.json``
     - Bursts half a bin and half a rate step off the grid where the peak term rejects. In ``nbh_equal`` 4,096 x neighbourhood equals 5 x S + 16,384 and the result is rejected, and in ``nbh_accept_by_two`` it is greater by 2 and the result is accepted.
   * - Demodulator
     - ``after_tick`` (``cases.py after_tick``)
     - Context 0 tracks a burst in channel 0 before its synchronization word, and the result of a burst in channel 24 comes in the cycle after a frame tick, while channel 0's sample is pending, and allocates context 1. No assertion may fire, and the channel releases, reports and payloads must equal the model's.
