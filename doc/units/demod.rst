Demodulator
~~~~~~~~~~~

The demodulator (``u_demod``, module ``brx_demod``) turns each acquired burst into soft decisions for the Viterbi decoder. It has four burst contexts. A context takes the channel, frequency and Doppler rate of an acquisition result and follows its channel in the live channel stream, one sample per frame, until the burst has been decoded, the synchronization word has not been found in time, or the stream is interrupted. It then releases the channel to the energy detector and hands a burst report to the command unit. The decoder (``u_vit``, module ``brx_vit``) is instantiated inside ``brx_demod`` and is described in its own section.

Burst format
^^^^^^^^^^^^

A burst is an unmodulated carrier (the preamble), the 16-symbol synchronization word, and the rate 1/2 code of ``PAYLOAD_BITS`` payload bits followed by six zero tail bits. The code is given in the Viterbi decoder section. Every symbol lasts 4 channel samples (19,531.25 symbols/s). The word is 0xF948 and is sent from its bit 15 down. The code bits are sent in the order c0, c1 of each input bit.

.. list-table::
   :header-rows: 1

   * - Mode
     - Modulation of symbol bit b
   * - PSK
     - Differential BPSK with rectangular pulses: b = 1 inverts the carrier phase at the start of the symbol, b = 0 keeps it.
   * - GMSK
     - GMSK with BT = 0.5 and modulation index 0.5: the symbol's Gaussian-filtered frequency pulse has the area of +1/4 cycle for b = 1 and -1/4 cycle for b = 0, centred on the middle of the symbol.

In a channel, a positive frequency offset turns I + jQ counterclockwise, so a GMSK 1 raises the phase. The preamble must reach at least 8 samples past the frame at which the context starts to track. That frame is at least 561 frames after the tag (512 snapshot frames, the acquisition's start tick and its 48 frames), more if a grid is running or a snapshot is busy, so a preamble of 160 symbols (640 frames) leaves at most 71 frames of trigger delay and queueing. Each grid that the burst waits for takes 48 of them.

Where a burst can lie in a channel was measured with the model (run model-2), for one burst of 16 payload bits in channel 12 at rate 0, 85 to 400 LSB at the ADC with 4 LSB of noise, five seeds an offset. A bin of the acquisition FFT is 152.6 Hz, and a channel's edge lies 128 bins from its centre.

.. list-table:: Bursts decoded by offset from the centre of the acquiring channel (run model-2)
   :header-rows: 1

   * - Offset
     - PSK
     - GMSK
   * - Up to 80 bins (12.2 kHz)
     - Decoded in every run, at every level
     - Decoded in every run, at every level
   * - 81 to 104 bins
     - Decoded in every run, at every level
     - Status 0 in every run, with a wrong payload in up to 8 of 20 bursts
   * - 105 to 109 bins
     - Decoded in most runs
     - As above
   * - 110 bins to the edge
     - Never decoded. The context ends with status 1, and the capture in the other channel is discarded as a duplicate (status 3)
     - As above

So a PSK burst within about 18 bins (2.7 kHz) of a channel edge, on either side of it, is not decoded at any level, whichever channel acquires it. A GMSK burst is always reported with status 0, but beyond 80 bins from the centre its payload can be wrong, which no status shows.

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
     - Test enable of the decoder's clock gates
   * - ``cfg_payload_bits``
     - 6
     - in
     - ``PAYLOAD_BITS``, taken at allocation; values outside 8 to 56 are taken as 56
   * - ``cfg_sync_timeout``
     - 8
     - in
     - ``SYNC_TIMEOUT`` in symbols, read at every sample; 0 is taken as 256
   * - ``cfg_rate_step``
     - 16
     - in
     - ``RATE_STEP``, read at every sample
   * - ``chan_valid``, ``chan_index``, ``chan_sample``, ``chan_frame``
     - 1, 6, 32, 32
     - in
     - Channel outputs, ``chan_sample`` = {I, Q}
   * - ``chan_break``
     - 1
     - in
     - Loss of alignment, after the last complete frame
   * - ``acq_valid``, ``acq_channel``, ``acq_tag``, ``acq_bin``, ``acq_hypothesis``, ``acq_peak``, ``acq_noise``, ``acq_reject``
     - 1, 6, 32, 9, 5, 16, 16, 1
     - in
     - Acquisition result, valid in the cycle after a channel-0 output
   * - ``owned_clear_valid``, ``owned_clear_channel``
     - 1, 6
     - out
     - Release of a channel, at most one per cycle
   * - ``report_valid``, ``report_ready``
     - 1, 1
     - out, in
     - Burst report handshake
   * - ``report_context``, ``report_status``, ``report_gmsk``, ``report_channel``, ``report_tag``, ``report_bin``, ``report_hypothesis``, ``report_peak``, ``report_noise``, ``report_end_frame``
     - 2, 3, 1, 6, 32, 9, 5, 16, 16, 32
     - out
     - Report fields, held while ``report_valid`` is high
   * - ``payload_write``, ``payload_context``, ``payload_data``
     - 1, 2, 56
     - out
     - Decoded payload, first bit in bit 55, unused bits zero
   * - ``context_busy``
     - 4
     - out
     - Contexts allocated and not yet reported

A frame tick is a cycle with ``chan_valid`` high and ``chan_index`` = 0. ``chan_frame`` at a tick is the frame F of that tick.

Allocation
^^^^^^^^^^

An acquisition result is evaluated in its own cycle, against the contexts as they are in that cycle. Its absolute frequency is channel x 256 + bin in bin units, modulo 16,384, with the bin taken as a signed 9-bit number. Two frequencies are compared by their circular distance.

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Outcome
   * - ``acq_reject`` set
     - Report of status 5
   * - A busy context's frequency within 16 bins
     - Report of status 3 (duplicate)
   * - No context free
     - Report of status 4
   * - Otherwise
     - The lowest-numbered free context is allocated

A context is busy from its allocation until its report is accepted (``report_valid`` and ``report_ready`` high). Every discard report releases the channel, and its report carries context 0, GMSK 0 and the frame of the result as its end frame. A context allocated at the tick of frame F takes its first sample in frame F+1.

Tracking
^^^^^^^^

A context takes the sample of its channel in every frame. For the sample of frame f it computes n = (f - tag) modulo 2^17 and the phase, in units of 2^-16 cycle,

  theta(n) = ((k n) mod 512) x 128 + R x (n (n - 1) / 2 mod 2^16), modulo 2^16,

where k is the 9-bit bin read as unsigned and R = (hypothesis - 16) x ``RATE_STEP`` modulo 2^16. The phase depends only on f - tag, so it is the same whatever frame tracking started at, and it follows the dechirp of acquisition.

The sample is multiplied by exp(-j 2 pi theta / 65,536) in a CORDIC. The phase plus 8,192 gives a quadrant q (bits 15 to 14) and a residue a (bits 13 to 0, less 8,192). The sample is turned by -q quarter turns exactly, as (I, Q), (Q, -I), (-I, -Q) or (-Q, I), and then by -a in 12 steps i = 0 to 11. A step with a >= 0 makes x + (y >> i), y - (x >> i) and a - A(i), otherwise x - (y >> i), y + (x >> i) and a + A(i), with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 and arithmetic shifts. The gain is 1.6468 and the result fits 19 bits.

Symbol timing is found among the four sample phases p = n mod 4. Each phase has an accumulator of I and Q (21 bits, wrapping). Every sample is added to all four, and the accumulator of phase p = n mod 4 is then dumped and cleared, so its dump is the sum of samples n - 3 to n. Let t be the number of samples the context has taken before this one (saturating at 1,023). Dumps with t < 3 are discarded. The dump at t = 3 sets the level: with m = abs(I) + abs(Q), the symbol shift E is the bit length of m less 8, at least 0, and the soft shift S is 13 if m >> E is at least 181, otherwise 12. Every dump from t = 3 on becomes a symbol y = (I >> E, Q >> E), each part saturated to +/-511, which is kept as the phase's previous symbol. From t = 7 on, the dump is multiplied by the conjugate of the phase's previous symbol, z = y(n) conj(y(n - 4)), which is exact in 20 bits.

Each product gives, for its phase, a PSK bit (Re z < 0), a GMSK bit (Im z > 0), a PSK trust bit (abs(Re z) > abs(Im z)) and a GMSK trust bit (4 abs(Im z) > abs(Re z)). Each goes into a 16-bit shift register of the phase, newest in bit 0. At allocation the registers hold the pattern of an unmodulated carrier: bits 0, PSK trust 1 and GMSK trust 0. A mode matches at a phase when at most one of its 16 positions differs from the word or is not trusted. The trust bits keep the preamble (whose products are real) and noise from matching in GMSK mode, and GMSK products from matching in PSK mode.

Synchronization
^^^^^^^^^^^^^^^

While searching, the first product that matches in either mode fixes the mode (PSK if both match) and the first phase p0. The context then confirms the phase on the next two samples, whose dumps are phases p0 + 1 and p0 + 2 of the same symbol. If both match in the chosen mode, the context uses phase p0 + 1, the middle of a run of three. Otherwise it uses p0. Because PSK decisions are still exact one sample off the ideal timing, the first match usually comes one sample early, and the confirmation moves it to the centre.

If no match has been found by the sample with t = 4 x ``SYNC_TIMEOUT`` - 1 (or at t = 7 if that is later), the burst ends there with status 1. A ``SYNC_TIMEOUT`` of 0 is taken as 256, so the search then ends at t = 1,023. The search does not time out during confirmation.

Soft decisions
^^^^^^^^^^^^^^

After synchronization, every product of the chosen phase gives a soft decision from v = -Re z (PSK) or v = Im z (GMSK), with positive values for a 1. Its magnitude is abs(v) >> S, limited to 7, and it takes the sign of v, so the 4-bit value lies between -7 and +7 and 0 is an erasure. Pairs of soft decisions go to the decoder as one trellis step. After 2 x (``PAYLOAD_BITS`` + 6) decisions the burst ends with status 0, and its end frame is the frame of the sample that gave the last decision.

Ending and reports
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Status
     - Cause
     - End frame
   * - 0
     - Last soft decision taken, payload decoded
     - Frame of the last decision
   * - 1
     - No synchronization word within ``SYNC_TIMEOUT`` symbols
     - Frame of the sample at which the search ended
   * - 2
     - ``chan_break`` while tracking
     - Frame of the last sample taken, or the allocation frame if none
   * - 3, 4, 5
     - Discarded at allocation
     - Frame of the acquisition result

A context that ends with status 0 or 1 in frame F is retired at the tick of frame F+1. At a tick, the acquisition result is evaluated first, then the contexts to be retired are queued in ascending order, and then the discard report of that result, if any. At ``chan_break``, after the samples already taken have been processed, the contexts that have ended but are not yet queued are queued in ascending order, and then every context still tracking (or allocated but not yet tracking) ends with status 2 and is queued in ascending order. Contexts that have ended keep their status and finish decoding.

Each queued report gives ``owned_clear_valid`` with its channel, one per cycle. A release caused at a tick comes two cycles after the tick at the earliest, so the energy detector applies it after its step of that frame (Energy detector, Frame step). Reports leave on the report port in queue order. A status-0 report leaves only after its payload has been written with ``payload_write``, which is done when the decoder's traceback ends. The order of payload writes between contexts is free. The queue holds the four contexts and one discard report. A discard that arrives while the previous discard report is still waiting is lost, and only its channel is released. This needs ``report_ready`` low for a whole grid and is not expected in operation.

Implementation
^^^^^^^^^^^^^^

Each context captures its channel's sample into its own input register. One shared datapath then processes the waiting samples, lowest context first, and takes the frame of a sample from the latest ``chan_frame``, which is correct because every sample of a frame has been processed before the next tick. It computes theta with a serial shift-and-add multiplier, runs the CORDIC one step per cycle, and forms z with the same multiplier. Each term of theta takes its operand from the product of the term before, and the linear term is added onto the chirp term, so theta needs no register of its own. The dump, its level and its scaling to a symbol take one cycle each, as do the magnitudes of z, the trust and soft decisions, and the word matches, so that no cycle holds two wide adds or compares in a row. The fields of an acquisition result are loaded into the lowest free context and into the discard report register before the duplicate search has finished, and only the flags of the contexts and of the discard report wait for its outcome. A free context or discard register is never reported, although the report fields show the discard register while ``report_valid`` is low.

The state of the 16 symbol phases (four per context) is held in a ring of 16 registers that moves one place per cycle, and the datapath reads and writes only place 0. The ring is moved to the context's phase 0 while theta and the CORDIC are computed. The four phases then pass place 0 in turn: each is accumulated as it passes, and the ring stops at the phase being dumped for the symbol, the product and the decisions. The rest of a context's state is held in a second ring of four places, which moves whenever a context's phase 3 leaves place 0. A context allocated since its last sample reads the allocation pattern in place of its ring state. One request register for the decoder is shared by the contexts, and a context that has a step to send while it is full waits in its decision cycle.

One sample takes about 130 cycles (a mean of 130.0 in the ``contexts`` case of the demodulator unit test), so four contexts take about 520 cycles and have finished long before the next tick, since the 64 outputs of a frame leave within 128 cycles. A wait for the decoder adds at most one exchange and one traceback (about 135 cycles). The RTL asserts that no sample is waiting at a tick and that no context is allocated while a sample is in process.

Every context state is held in flops. There are no memories in the demodulator.

.. list-table::
   :header-rows: 1

   * - State of one context
     - Bits
   * - Acquisition fields (channel, tag, bin, hypothesis, peak, noise) and end frame
     - 116
   * - Input register (sample and its flag)
     - 33
   * - Four accumulators, I and Q
     - 168
   * - Four previous symbols, I and Q
     - 80
   * - Four phases of PSK bits, GMSK bits and both trust bits
     - 256
   * - Control (busy, tracking, ended, queued, status, mode, phases, counts, shifts, payload length, held soft decision and allocation flags)
     - about 50

The four contexts hold about 2,800 flops. The shared datapath, the decoder request, the report queue (five 3-bit entries) and the discard report (116 bits) hold about 610 more.
