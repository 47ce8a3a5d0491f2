Interface
=========

BRX is seen from outside through the lane groups on its south edge and the command and message streams on its north edge. This chapter gives what a user of the block can observe at those ports, the command packets, the records and the registers. The link format and the processing behind them are in the specification.

Ports
-----

North edge, in one field near the centre of the strip:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     - 
     - Core clock, 120 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 1, 1, 32
     - in, out, in
     - ``core_clk``
     - Command words, valid/ready
   * - ``msg_valid``, ``msg_ready``, ``msg_data``, ``msg_last``
     - 1, 1, 64, 1
     - out, in, out, out
     - ``core_clk``
     - Record words, valid/ready, ``msg_last`` on the last word of a record
   * - ``scan_clk``
     - 1
     - in
     - 
     - Scan shift clock, 25 MHz
   * - ``test_mode``, ``scan_en``
     - 1, 1
     - in
     - static
     - Both 1 in scan shift, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - ``scan_clk``
     - Eight scan chains

South edge, one group per lane, lane 0 at the west end. ``sync_n`` leaves from the centre of the edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``rx_clkN``
     - 1
     - in
     - 
     - Recovered clock of lane N, 40 MHz
   * - ``laneN_data``
     - 10
     - in
     - ``rx_clkN``
     - One 8b/10b code group per cycle, bit 0 first on the line (``a`` of ``abcdei fghj``)
   * - ``laneN_rst_n``
     - 1
     - in
     - async
     - Lane reset, low while the PHY's clock recovery of lane N is not locked
   * - ``sync_n``
     - 1
     - out
     - ``core_clk``
     - Link synchronization request (SYNC~), low to request code group synchronization

A transfer on a valid/ready port takes place on a rising edge of ``core_clk`` at which both are high. ``cmd_ready`` and ``msg_valid`` are low while the core is in reset and in the first cycle after its release. ``msg_data`` and ``msg_last`` hold while ``msg_valid`` is high and ``msg_ready`` is low.

Command packets
---------------

A packet is one header word, followed by one data word for ``WRITE``. The header carries the opcode in bits 31 to 24 and an operand in bits 23 to 0. Packets are executed in the order received. A packet whose response cannot leave yet is held, and ``cmd_ready`` stays low until it can be taken.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Operand
     - Action
   * - 0x01
     - ``WRITE``
     - 2
     - bits 7 to 0: register address
     - The data word is written to the register. No record is returned.
   * - 0x02
     - ``READ``
     - 1
     - bits 7 to 0: register address
     - A register record returns the value.
   * - 0x03
     - ``CAPTURE``
     - 1
     - bit 0: snapshot (0 is A, 1 is B)
     - Reserves the snapshot and captures 512 aligned groups into it, starting at the next multiframe start. A command record with status 3 follows when the capture is complete.
   * - 0x04
     - ``DUMP``
     - 1
     - bits 8 to 0: first entry, bits 16 to 9: entry count less one, bit 20: snapshot
     - A dump record returns the entries. Addresses wrap at 512.
   * - 0x05
     - ``RELEASE``
     - 1
     - bit 0: snapshot
     - Frees a snapshot that holds a wideband capture.

Operand bits that the table does not list are ignored. ``CAPTURE`` is refused with a command record of status 2 when the snapshot is not free or the lanes are not aligned. ``DUMP`` of a snapshot that is being captured, by a burst or by a wideband capture that has not completed, and ``RELEASE`` of a snapshot that does not hold a completed wideband capture, are refused the same way. An unknown opcode gives a command record of status 1 and is taken as a one-word packet.

Records
-------

A record is one header word followed by the words of its type. The header holds the type in bits 63 to 60, a status in bits 59 to 56 and the record's length in words, header included, in bits 55 to 48. Bits 47 to 0 depend on the type.

Records of one type leave in the order of their causes. Records caused by commands (register, dump and command records) leave in command order. Between the burst, lane and command-caused groups the order is free, and a testbench must compare each group on its own.

.. list-table:: Header bits 47 to 0
   :header-rows: 1

   * - Type
     - Record
     - Words
     - Bits 47 to 0 of the header
   * - 1
     - Burst report
     - 4
     - 47-46 context, 45 GMSK, 44-39 channel, 38-30 FFT bin, 29-25 hypothesis, 24-19 payload bits, 18-0 zero
   * - 2
     - Register
     - 1
     - 47-40 address, 39-32 zero, 31-0 value
   * - 3
     - Dump
     - 1 + count/2, rounded up
     - 47 snapshot, 46-41 zero, 40-32 first entry, 31-0 the snapshot's start count (aligned groups for a wideband capture, frame for a burst)
   * - 4
     - Lane event
     - 1
     - 47-44 lanes concerned, 43-40 lanes in reset, 39-32 zero, 31-0 time frame
   * - 5
     - Command
     - 1
     - 47-40 opcode, 39-32 zero, 31-0 by status

Bit 45 of a burst report (GMSK) is the mode found by the synchronization search, 1 for GMSK. It is 0 if none was found and in discard reports.

The burst report's words after the header:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63 to 32
     - Bits 31 to 0
   * - 1
     - Tag: time frame at which the snapshot capture started
     - Time frame at which the burst ended
   * - 2
     - Peak magnitude (63-48), noise (47-32)
     - Zero
   * - 3
     - Payload, first decoded bit in bit 63, unused bits zero
     - 

A dump record carries two entries a word, the earlier entry of the dump in bits 63 to 32. An odd count leaves bits 31 to 0 of the last word zero.

.. list-table:: Status field
   :header-rows: 1

   * - Type
     - Status
     - Meaning
   * - Burst report
     - 0
     - Decoded
   * - Burst report
     - 1
     - No synchronization word within ``SYNC_TIMEOUT`` symbols
   * - Burst report
     - 2
     - Interrupted by a loss of lane alignment
   * - Burst report
     - 3
     - Discarded as a duplicate of an active or waiting burst
   * - Burst report
     - 4
     - Discarded, no demodulator context free
   * - Burst report
     - 5
     - Rejected by acquisition, neither the peak nor its neighbourhood is strong enough against the noise (Specification, False acquisitions)
   * - Lane event
     - 1
     - Lanes aligned
   * - Lane event
     - 2
     - Alignment lost
   * - Lane event
     - 3
     - All four lanes in reset
   * - Lane event
     - 4
     - Alignment sequence ended unaligned, ``sync_n`` asserted
   * - Command
     - 1
     - Unknown opcode, bits 31 to 0 echo the header
   * - Command
     - 2
     - Refused, bits 31 to 0 echo the header
   * - Command
     - 3
     - Wideband capture complete, bit 31 the snapshot, bits 30 to 0 the aligned-group count at its first group

Registers
---------

Registers are 32 bits wide and addressed by word. Reading an unused address returns zero, and writing one has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - ro
     - 0x4252_5801
     - Block identifier and version
   * - 0x01
     - ``CONTROL``
     - rw
     - 0
     - 0: burst detection enable
   * - 0x02
     - ``THRESHOLD``
     - rw
     - 0x0000_4000
     - 23-0: energy threshold
   * - 0x03
     - ``PAYLOAD_BITS``
     - rw
     - 32
     - 5-0: payload length in bits, 8 to 56; other values are taken as 56
   * - 0x04
     - ``RATE_STEP``
     - rw
     - 0x0000_0010
     - 15-0: Doppler-rate step between hypotheses
   * - 0x05
     - ``SYNC_TIMEOUT``
     - rw
     - 0x0000_00C0
     - 7-0: symbols searched for the synchronization word, 0 is taken as 256
   * - 0x08
     - ``STATUS``
     - ro
     - 
     - 0: aligned, from the alignment on the markers until alignment is lost, 1: ``sync_n``, 7-4: lanes in reset, 11-8: snapshot states, 15-12: contexts busy
   * - 0x09
     - ``TIME_FRAME``
     - ro
     - 0
     - Time frame
   * - 0x0A
     - ``GRID_CYCLES_LAST``
     - ro
     - 0
     - 19-0: core cycles of the last full acquisition grid
   * - 0x0B
     - ``GRID_CYCLES_MAX``
     - ro
     - 0
     - 19-0: worst grid since reset
   * - 0x0C
     - ``DROPPED_TRIGGERS``
     - ro
     - 0
     - 15-0: triggers lost because the pending queue was full
   * - 0x10 to 0x13
     - ``LANE_ERRORS0`` to ``LANE_ERRORS3``
     - rw
     - 0
     - 15-0: code, disparity and misplaced control characters of the lane, saturating; a write clears

Snapshot states in ``STATUS`` are two bits a snapshot (A in bits 9 to 8): 0 free, 1 capturing, 2 full, 3 held by a wideband capture.

A write of ``RATE_STEP`` reaches acquisition at the start of its next grid, since a grid samples the step when it starts, and reaches each demodulator context at its next sample, since the dechirp reads the register at every sample. A burst acquired at one step and demodulated after the write is therefore dechirped at the new step. The reject rule reads no register.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Snapshot
     - A trigger and a ``CAPTURE`` in the same cycle
     - The command reserves its snapshot first. The trigger takes the other snapshot, or stays pending.
   * - Snapshot
     - Two pending channels and one free snapshot
     - The channel pending longest is captured.
   * - Snapshot read port
     - Acquisition and ``DUMP``
     - Acquisition reads first. The dump waits, so its record is delayed, not changed.
   * - Demodulator context
     - An acquired burst and several free contexts
     - The lowest-numbered free context is used.
   * - Demodulator context
     - An acquired burst and no free context
     - The burst is discarded with a burst report of status 4, its channel is released.
   * - Message port
     - ``msg_ready`` low
     - Records wait. Burst reports wait in their contexts, and a context is not reused until its report has left.
   * - Two-port RAMs
     - A read and a write of one address in one cycle
     - Never scheduled. The wrapper asserts it.
   * - Registers
     - A ``WRITE`` and an internal update of ``LANE_ERRORSn`` in one cycle
     - The clear wins, and the error of that cycle is lost.
