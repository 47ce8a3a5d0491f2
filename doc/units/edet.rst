Energy detector
~~~~~~~~~~~~~~~

The energy detector (``u_edet``, module ``brx_edet``) decides which channels hold a burst and captures each burst into one of the two snapshots, A and B. A snapshot is a single-port 512x32 SRAM (``brx_sram_sp``) that holds 512 channel samples of one channel, one per frame, tagged with the frame of its first sample. A command can also capture 512 aligned groups into a snapshot for link diagnostics. Acquisition reads the full snapshots, and the command unit dumps them.

Each channel has two flags. Pending is set when the channel triggers and is cleared when its capture is allocated. Owned is set at the allocation and stays set through acquisition and demodulation until the demodulator releases the channel. A channel triggers only when it is neither pending nor owned, so a burst is captured once however long it lasts.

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
   * - ``scan_en``
     - 1
     - in
     - Not used
   * - ``cfg_threshold``, ``cfg_detect_enable``
     - 24, 1
     - in
     - ``THRESHOLD`` and ``CONTROL`` bit 0, sampled at every channel output
   * - ``chan_valid``, ``chan_index``, ``chan_sample``, ``chan_energy``, ``chan_frame``
     - 1, 6, 32, 24, 32
     - in
     - Channel outputs of the channelizer, channel 0 to 63 in ascending order in every frame
   * - ``chan_break``
     - 1
     - in
     - One-cycle pulse at a loss of alignment, after which no output of the interrupted frame follows
   * - ``group_valid``, ``group_data``, ``group_multiframe_start``, ``stream_aligned``, ``aligned_groups``
     - 1, 32, 1, 1, 32
     - in
     - Aligned group stream of the deskew unit
   * - ``snap_full``
     - 2
     - out
     - The snapshot holds a complete burst capture (state full)
   * - ``snap_channel``, ``snap_tag``
     - 2x6, 2x32
     - out
     - Channel and start count of the latest capture into each snapshot
   * - ``acq_read_select``, ``acq_read_enable``, ``acq_read_address``
     - 1, 1, 9
     - in
     - Acquisition read request, 0 selects A
   * - ``acq_read_data``
     - 32
     - out
     - Snapshot word, two cycles after its request
   * - ``acq_snap_done``
     - 2
     - in
     - One-cycle pulse that frees a full snapshot
   * - ``owned_clear_valid``, ``owned_clear_channel``
     - 1, 6
     - in
     - Release of a channel by the demodulator
   * - ``wideband_start``, ``wideband_select``
     - 1, 1
     - in
     - One-cycle request of a wideband capture into a snapshot
   * - ``wideband_accept``, ``wideband_refuse``
     - 1, 1
     - out
     - One-cycle answer to ``wideband_start``
   * - ``wideband_busy``
     - 2
     - out
     - A wideband capture is waiting for its start or running
   * - ``wideband_done``, ``wideband_complete``
     - 2, 2
     - out
     - One-cycle pulse at the end of a wideband capture, ``wideband_complete`` high if all 512 groups were taken and low if it was abandoned
   * - ``snap_release``, ``snap_release_select``
     - 1, 1
     - in
     - One-cycle request to free a snapshot that holds a completed wideband capture
   * - ``dump_request``, ``dump_select``, ``dump_address``
     - 1, 1, 9
     - in
     - Dump read request, held until granted
   * - ``dump_grant``
     - 1
     - out
     - The dump request is taken in this cycle
   * - ``dump_data_valid``, ``dump_data``
     - 1, 32
     - out
     - Dump word, two cycles after its grant
   * - ``snap_state``
     - 2x2
     - out
     - State of each snapshot, as in ``STATUS``
   * - ``dropped_triggers``
     - 16
     - out
     - Triggers lost with the pending queue full, saturating at 0xFFFF

Snapshot states
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Entered
     - Left
   * - 0
     - Free
     - Reset, ``acq_snap_done``, release, abort
     - Allocation to a pending channel, wideband reservation
   * - 1
     - Capturing
     - Allocation
     - Word 511 written (full), ``chan_break`` (abort)
   * - 2
     - Full
     - Word 511 of a burst capture written
     - ``acq_snap_done``
   * - 3
     - Wideband
     - Wideband reservation
     - Release of a completed capture, loss of alignment before completion

A full snapshot is kept through a loss of alignment, so its burst is still acquired.

Triggers
^^^^^^^^

A channel crosses in a frame when detection is enabled and its ``chan_energy`` is greater than ``cfg_threshold``. A crossing is kept unless a crossing neighbour (channel c-1 or c+1, modulo 64) beats it. Of two channels a and b, a beats b when its energy is greater, or when the energies are equal and a has the lower number, so channel 0 beats channel 63 on a tie. A kept channel triggers when it is neither pending nor owned. The flags of the neighbours do not matter, so a burst on an owned channel still suppresses the crossing that it causes next to it.

Triggers are pushed into the pending queue of 16 channels in ascending channel order. A trigger that finds the queue full is lost, is not marked pending and increments ``dropped_triggers``. Kept channels are never adjacent, so a frame has at most 32 triggers.

Frame step
^^^^^^^^^^

Everything except the capture writes and the wideband captures happens in one frame step per channelizer frame. The step of frame f starts in the cycle after the channel-0 output of frame f at the port (cycle S), and takes the triggers of frame f-1. Its order is fixed, and the model follows it:

#. Events. The snapshots named by ``acq_snap_done`` become free. Requested releases are done. A ``chan_break`` aborts the captures in progress. Owned flags named by ``owned_clear_channel`` are cleared. A wideband request reserves its snapshot or is refused.
#. Triggers. The channels kept in frame f-1 trigger and are pushed into the queue, one per cycle from cycle S+1.
#. Allocation. If the queue is not empty and a snapshot was free in cycle S, the oldest pending channel is allocated to the free snapshot (A before B). Its pending flag is cleared and its owned flag set, and the snapshot's tag is f+1. At most one channel is allocated per step.
#. Captures. A capture allocated in an earlier step writes the sample of its channel in frame f at word n, where n counts its frames from 0. The write of word 511 makes the snapshot full.

An event (first item) that reaches the port in cycle S or earlier, and after the end of the previous step, is applied before the step. An event that arrives while a step runs is held and applied in the first cycle after the step, which counts as before the next step. The step ends with the allocation, at most 33 cycles after S. Frames are at least 512 cycles apart, so a step always ends before the next one starts.

Acquisition pulses ``acq_snap_done`` with the channel-0 output of the frame that delivers its result, so the snapshot can be allocated in the same frame's step. Events that arrive in the same window are applied in the order of the first item.

A release by the demodulator comes later. A context that the demodulator retires at the tick of frame f (cycle T) releases its channel with ``owned_clear_valid`` in cycle S+1, and every other release caused at that tick, by another context or a discard report, comes in a later cycle. Each is applied after the step of frame f, so the channel can trigger again in the step of frame f+1, on its crossing in frame f.

.. list-table:: Step of frame f, at a trigger in frame f-1 with the queue empty and snapshot A free
   :header-rows: 1

   * - Cycle
     - Action
   * - T
     - Channel-0 output of frame f at the port
   * - S = T+1
     - Events applied, trigger vector formed, earlier allocations start capturing with their channel-0 sample
   * - S+1
     - Trigger pushed, pending set
   * - S+2
     - Allocation to A, tag f+1, owned set
   * - S+3
     - ``snap_state`` of A is 1, step ended
   * - Frame f+1 to f+512
     - Words 0 to 511 written at the channel's outputs
   * - Frame f+512
     - ``snap_full`` of A high in the cycle after the write of word 511

Capture words
^^^^^^^^^^^^^

A burst capture with tag t holds the channel's ``chan_sample`` of frame t+n at word n. A wideband capture waits for the first group with ``group_multiframe_start`` after its reservation, takes that group's ``aligned_groups`` as its start count, and writes ``group_data`` of that group and the following 511 groups at words 0 to 511. ``snap_tag`` shows the start count of the latest capture of either kind.

Wideband captures
^^^^^^^^^^^^^^^^^

A wideband request is answered with ``wideband_accept`` or ``wideband_refuse`` in the cycle after it is applied. It is accepted when the snapshot is free and ``stream_aligned`` is high. Requests are applied like the other events, so a request that meets an allocation in the same step reserves its snapshot first, and the burst takes the other snapshot or stays pending. When ``stream_aligned`` falls before the 512th group the capture is abandoned at once, the snapshot becomes free and ``wideband_done`` pulses with ``wideband_complete`` low. After the 512th group ``wideband_done`` pulses with ``wideband_complete`` high, ``wideband_busy`` falls, and the snapshot stays in state 3 until a release.

Loss of alignment
^^^^^^^^^^^^^^^^^

``chan_break`` aborts every burst capture in progress, including one allocated but not yet started. Its snapshot becomes free and its channel's owned flag is cleared. The pending queue is emptied and the crossings of the interrupted frame are forgotten. Full snapshots, owned flags of channels in acquisition or demodulation, and completed wideband captures are kept.

Snapshot port
^^^^^^^^^^^^^

Each snapshot macro takes one access per cycle. A capture write comes first, then an acquisition read, then a dump read. ``dump_grant`` is the request less those conflicts, computed in the same cycle, and the dump word follows two cycles after its grant, like an acquisition word. Acquisition reads only full snapshots and captures write only their own, so a write never stalls acquisition. A dump of a snapshot that becomes capturing while it is read sees the new words.

Model
^^^^^

``model/brx_model/edet.py`` steps the unit one frame at a time. Its method ``frame`` runs the frame step in the order above and returns the pushes, drops, allocations and completions of the step. ``snap_done``, ``release``, ``chan_break``, ``owned_clear`` and ``wideband_start`` apply the events between steps, ``groups`` feeds the aligned group stream to wideband captures, and ``alignment_lost`` abandons them.
