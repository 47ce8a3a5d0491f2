Command and message unit
~~~~~~~~~~~~~~~~~~~~~~~~

The command and message unit (``u_ctrl``, module ``brx_ctrl``) decodes the command packets, holds the registers, keeps a payload buffer for each demodulator context and formats every record that leaves on the message port. Packets, records and registers are defined in the Interface chapter. This section adds how the unit orders and times them.

The unit has three record sources: the burst reports of the demodulator, the lane events of the deskew unit and the command engine, which answers packets and reports the end of wideband captures. An arbiter passes one record at a time from a source to the output register, which drives ``msg_valid``, ``msg_data`` and ``msg_last``.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - Core clock and the core reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 1, 1, 32
     - in, out, in
     - Command words
   * - ``msg_valid``, ``msg_ready``, ``msg_data``, ``msg_last``
     - 1, 1, 64, 1
     - out, in, out, out
     - Record words
   * - ``cfg_threshold``, ``cfg_detect_enable``, ``cfg_rate_step``, ``cfg_sync_timeout``
     - 24, 1, 16, 8
     - out
     - Register fields
   * - ``cfg_payload_bits``
     - 6
     - out
     - Payload length in use, 8 to 56 (56 for a ``PAYLOAD_BITS`` value out of range)
   * - ``sync_n``, ``stream_aligned``, ``lane_in_reset``, ``time_frame``
     - 1, 1, 4, 32
     - in
     - Link state for ``STATUS``, ``TIME_FRAME`` and lane events
   * - ``lane_error_count``, ``lane_error_clear``
     - 4x16, 4
     - in, out
     - Lane error counters, and a one-cycle clear at a write of ``LANE_ERRORSn``
   * - ``lane_event_valid``, ``lane_event_code``, ``lane_event_lanes``
     - 1, 4, 4
     - in
     - One-cycle lane event, with its status code and the lanes concerned
   * - ``snap_state``, ``snap_tag``, ``dropped_triggers``, ``context_busy``, ``grid_cycles_last``, ``grid_cycles_max``
     - 2x2, 2x32, 16, 4, 20, 20
     - in
     - Unit state for the registers and dump records
   * - ``wideband_start``, ``wideband_select``
     - 1, 1
     - out
     - Wideband capture request of a ``CAPTURE`` packet
   * - ``wideband_accept``, ``wideband_refuse``, ``wideband_busy``, ``wideband_done``, ``wideband_complete``
     - 1, 1, 2, 2, 2
     - in
     - Answer, progress and end of wideband captures
   * - ``snap_release``, ``snap_release_select``
     - 1, 1
     - out
     - Release of a ``RELEASE`` packet
   * - ``dump_request``, ``dump_select``, ``dump_address``, ``dump_grant``, ``dump_data_valid``, ``dump_data``
     - 1, 1, 9, 1, 1, 32
     - out, out, out, in, in, in
     - Snapshot reads of a ``DUMP`` packet
   * - ``report_valid``, ``report_ready``
     - 1, 1
     - in, out
     - Burst report handshake
   * - ``report_context``, ``report_status``, ``report_gmsk``, ``report_channel``, ``report_tag``, ``report_bin``, ``report_hypothesis``, ``report_peak``, ``report_noise``, ``report_end_frame``
     - 2, 3, 1, 6, 32, 9, 5, 16, 16, 32
     - in
     - Burst report fields, held from ``report_valid`` until ``report_ready``
   * - ``payload_write``, ``payload_context``, ``payload_data``
     - 1, 2, 56
     - in
     - Decoded payload of a context, first bit in bit 55

Commands
^^^^^^^^

The command engine takes one packet at a time. ``cmd_ready`` is high only while the engine is idle, no wideband end waits to be reported and the unit is out of reset for more than one cycle, and while the engine waits for the data word of a ``WRITE``. A ``WRITE`` has no response, so ``cmd_ready`` stays high after its header and its data word. After the header of any other packet it is low until the engine is idle again, which for a packet with a record is when its response has been loaded into the output register, so a packet whose response cannot leave is held at the port.

.. list-table::
   :header-rows: 1

   * - Packet
     - Engine action
     - Record
   * - ``WRITE``
     - Writes the register in the cycle after the data word is taken
     - None
   * - ``READ``
     - Samples the register in the cycle after the header is taken
     - Register record
   * - ``CAPTURE``
     - Sends ``wideband_start`` and waits for the answer
     - None if accepted, command record status 2 if refused
   * - ``DUMP``
     - Refused when the snapshot is capturing (state 1) or that snapshot's bit of ``wideband_busy`` is set; otherwise reads the entries
     - Dump record, or command record status 2
   * - ``RELEASE``
     - Refused unless the snapshot is in state 3 with ``wideband_busy`` low; otherwise sends ``snap_release`` and waits until the state has changed
     - None, or command record status 2
   * - Other opcode
     - One-word packet
     - Command record status 1

The dump record's start count is ``snap_tag`` of the snapshot in the cycle its header is formed. The entries are read in address order, wrapping at 512, with at most four reads outstanding or waiting, and each dump word leaves as soon as its two entries are read. A dump record can therefore have cycles with ``msg_valid`` low between its words, while acquisition holds the snapshot port. A dump of a free or full snapshot is allowed.

The end of a wideband capture is reported by the engine as soon as it is idle, ahead of the next packet. A completed capture gives a command record with status 3, whose count is ``snap_tag`` of the snapshot. An abandoned capture gives a command record with status 2 that echoes the ``CAPTURE`` header (0x0300_0000 plus the snapshot). These records are command-caused records, placed by the cycle at which the capture ends, so their position among the answers depends on the link's timing when packets are sent during a capture.

Registers
^^^^^^^^^

Register fields are as in the Interface chapter. The writable registers keep only their defined bits, and a read returns those bits as written, so ``PAYLOAD_BITS`` reads back an out-of-range value while ``cfg_payload_bits`` gives 56. A write of ``LANE_ERRORSn`` pulses ``lane_error_clear[n]`` for one cycle, whatever the data. ``STATUS`` bits 3 and 2 and every bit not listed read as zero.

Burst reports
^^^^^^^^^^^^^

``payload_write`` stores ``payload_data`` in the context's buffer, with the bits after the first ``cfg_payload_bits`` set to zero, and stores that length with it. The buffer and its length are cleared when the context's decoded report (status 0) leaves. A report of any other status carries a zero payload and a payload-bit field of 0 and leaves the buffer alone, because a discard report names context 0 while that context may hold a decoded payload of its own. The demodulator must write the payload before it raises ``report_valid``.

The report is formatted directly from the ``report_*`` fields and the buffer. ``report_ready`` is high for one cycle, in the cycle after word 3 has been loaded into the output register, and the report is not offered again in that cycle. A context is therefore not reused before its report has left the unit.

Records and arbitration
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Source
     - Storage
     - Order
   * - Burst reports
     - In the demodulator until ``report_ready``
     - As the demodulator presents them
   * - Lane events
     - Queue of four events, each with ``lane_in_reset`` and ``time_frame`` of the cycle of ``lane_event_valid``
     - Oldest first. An event that finds the queue full is lost.
   * - Command engine
     - One record at a time
     - Packet order, with wideband ends between packets

A lane event leaves the queue when it is loaded into the output register. A long stall therefore keeps five lane events, one in the output register and four in the queue, and a later event is lost. If the output register holds a word of another record, the queue alone keeps four.

At the end of a record the arbiter picks the next source round robin among the sources with a word ready, in the order burst, lane, command after the one that was served last. A record is never interleaved with another. The output register is loaded when it is empty or its word is taken, so records leave at one word per cycle while ``msg_ready`` is high. ``msg_data`` and ``msg_last`` hold while ``msg_valid`` is high and ``msg_ready`` is low.

Reset
^^^^^

Every register of the unit is cleared by ``rst_n``. ``cmd_ready`` and ``msg_valid`` are low while the unit is in reset and in the first cycle after it, because a flop set in that cycle enables both. The registers return to their reset values, and the lane event queue and payload buffers are emptied.

Model
^^^^^

``model/brx_model/ctrl.py`` gives a function for each record type that returns its 64-bit words, the register file with its resets and masks, the packet splitter, and a command engine that executes packets against the energy detector model and returns the command-caused records in order. ``split_records`` cuts a captured message stream into records and checks ``msg_last`` against the length field, and ``by_group`` sorts them into the three groups whose order a testbench compares.
