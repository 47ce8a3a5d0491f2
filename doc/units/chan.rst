Channelizer
~~~~~~~~~~~

The channelizer (``u_chan``, module ``brx_chan``) turns the aligned group stream into 64 channels of 78.125 ksps each. It mixes the 20 MHz IF to baseband by fs/4, decimates by 32 in a third-order CIC to 2.5 Msps complex, and splits the band in a polyphase filter bank of 64 branches with 8 taps each, followed by a 64-point FFT. The bank is oversampled by two: a frame of 64 channel samples leaves every 32 decimated samples, which is every 512 groups (1,536 core cycles nominal), so a tone at a channel edge appears in the two channels that share the edge and not in their aliases. For each channel the unit also keeps an averaged energy.

The delay line of the bank is a single-port 512x32 SRAM and the FFT buffer a two-port 256x32 SRAM, both behind the project's SRAM wrappers. The arithmetic below is exact. The Python model (``brx_model.chan``) implements it and the RTL matches it bit for bit.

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
     - Test enable of the unit's clock gates
   * - ``group_valid``
     - 1
     - in
     - One-cycle pulse per group, at most one per cycle
   * - ``group_data``
     - 32
     - in
     - Even sample container in bits 31 to 16, odd sample container in bits 15 to 0
   * - ``group_frame_start``
     - 1
     - in
     - The group's count is a multiple of 512
   * - ``stream_aligned``
     - 1
     - in
     - The lanes are aligned and the group stream is valid
   * - ``time_frame``
     - 32
     - in
     - Time base divided by 512, valid with each group
   * - ``chan_valid``
     - 1
     - out
     - One-cycle pulse per channel sample
   * - ``chan_index``
     - 6
     - out
     - Channel number, 0 to 63 in order within a frame
   * - ``chan_sample``
     - 32
     - out
     - I in bits 31 to 16, Q in bits 15 to 0, two's complement
   * - ``chan_energy``
     - 24
     - out
     - Energy of the channel after this frame's update
   * - ``chan_frame``
     - 32
     - out
     - ``time_frame`` of the frame's first group
   * - ``chan_break``
     - 1
     - out
     - One-cycle pulse after a loss of alignment, in stream order

The outputs have no back-pressure. ``chan_index``, ``chan_sample``, ``chan_energy`` and ``chan_frame`` are valid in the cycle of ``chan_valid`` only.

Frames
^^^^^^

A channelizer frame is 512 consecutive groups, starting with a group that has ``group_frame_start`` set. The unit starts on such a group only while ``stream_aligned`` is high and its clear (below) is complete. It then takes every group for which ``group_valid`` and ``stream_aligned`` are both high, counts them itself, and treats every 512th as the end of a frame. Groups are numbered g = 0 to 511 within the frame, and ADC samples n = 0 to 1023, the even sample of group g being n = 2g and the odd one n = 2g + 1. The sample is bits 15 to 4 of its container, two's complement.

Frames are numbered m = 0, 1, 2 and so on from the start, and decimated samples d = 0, 1, 2 and so on, so frame m ends with decimated sample 32m + 31.

Mixing and decimation
^^^^^^^^^^^^^^^^^^^^^

The sample x(n) is multiplied by exp(-j pi n / 2), with n counted within the frame (a frame holds a multiple of four samples, so the phase is continuous from frame to frame):

.. list-table::
   :header-rows: 1

   * - n mod 4
     - I input u_I(n)
     - Q input u_Q(n)
   * - 0
     - x(n)
     - 0
   * - 1
     - 0
     - -x(n)
   * - 2
     - -x(n)
     - 0
   * - 3
     - 0
     - x(n)

A signal at IF + f therefore appears at +f in baseband.

I and Q each pass through a CIC decimator of order 3, rate change 32 and differential delay 1. All six integrator and six comb registers are 27 bits wide (12 input bits plus 3 times log2 32) and wrap modulo 2^27. For every ADC sample the integrators are updated in order, i1 = i1 + u, i2 = i2 + i1, i3 = i3 + i2, each with the value just computed by the stage before. After sample n = 32d' + 31 of the frame (d' = 0 to 31), the combs run once: c1 = i3 - i3', c2 = c1 - c1', c3 = c2 - c2', where a primed name is that quantity at the previous decimated sample (0 after a clear). The decimated sample is

   z = (c3 + 512) >> 10

with c3 read as a 27-bit two's complement number and ``>>`` an arithmetic shift. Because the I input is zero on odd samples and the Q input on even samples, every residue class modulo 4 of the CIC impulse response sums to 8,192, so the magnitude of c3 is at most 4,095 * 8,192 and z lies within -32,760 to 32,760. No saturation is needed, and z is held as 16 bits.

The RTL runs I and Q at the group rate. Because the I input is zero on odd samples, its c3 is also the output of a CIC of order 3 and rate change 16 in groups, fed with a(g) passed through 3 + z^-1, where a(g) is the I input of the even sample of group g and z^-1 is a delay of one group. The Q input b(g) of the odd sample passes through 1 + 3 z^-1 in the same way. This state is held on 26 bits and wraps modulo 2^26, which gives the same c3 because its magnitude is below 2^25. The combs run one stage per cycle in the three cycles after the integrators take group 16d' + 15.

Polyphase bank
^^^^^^^^^^^^^^

The prototype filter h(i), i = 0 to 511, is a Kaiser-windowed sinc with beta 7.0 and its 6 dB point at half the channel spacing (19.53 kHz), symmetric about i = 255.5, scaled so that its largest tap is 32,767 and rounded to the nearest integer. Every tap fits 16 bits, and the sum of each branch's eight taps is 32,769 to 32,786. The table written by the coefficient generator from the model is the definition, and the ROM holds the 256 taps of one half.

When frame m ends, with t = 32m + 31 the index of its last decimated sample, each of the 64 branches k = 0 to 63 forms, for I and for Q,

   acc(k) = sum over r = 0 to 7 of h(k + 64r) * z(t - k - 64r)

exactly (35 bits), with z(d) = 0 for d < 0. The branch output is

   v(k) = sat16((acc(k) + 4096) >> 13)

where sat16 limits to -32,768 to 32,767.

FFT
^^^

The 64 branch outputs are transformed by six radix-2 passes (a Stockham decimation in frequency, which takes natural order in and gives natural order out). In pass s = 0 to 5, with stride S = 2^s, butterfly j = 0 to 31 reads a = x(j) and b = x(j + 32) and writes y(j + e) and y(j + e + S), where q = j mod S and e = j - q:

   y(j + e) = (a + b + 1) >> 1

   y(j + e + S) = sat16((D + 16384) >> 15), with D = (a - b) * W(e)

Real and imaginary parts are handled separately, D is the exact complex product, and the result of pass 5 is X(c), c = 0 to 63. The twiddle W(e) = Wr + j Wi is exp(+j 2 pi e / 64) scaled by 2^14 and rounded, Wr = floor(16384 cos(2 pi e / 64) + 0.5) and Wi likewise with sin, so W(0) = 16,384 exactly. The sum output cannot overflow. The product output saturates only for inputs near full scale.

Without rounding, X(c) would be 2^-6 times the sum over k of v(k) exp(+j 2 pi c k / 64). The positive exponent follows from taking channel c as the baseband filtered around +c times the channel spacing, since the delay line is indexed by age.

Frame parity and channel numbers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Because the bank advances by half its length, the output of channel c carries a factor (-1)^(c m) against a filter that is referenced to a fixed time. The unit removes it with the parity of the absolute frame number: when ``chan_frame`` is odd, the I and Q of every odd channel are negated, with -(-32,768) saturated to 32,767. Using ``chan_frame`` rather than m keeps the phase of a channel continuous in absolute time across a restart. A constant phase of each channel, exp(-j 2 pi c 31 / 64), is not removed.

Channel c is centred c * 39.0625 kHz above the IF for c < 32 and (64 - c) * 39.0625 kHz below it for c >= 32. A positive frequency offset within a channel turns the sample forward, I towards Q. Channel 32 lies at the band edge, where the CIC attenuates by about 12 dB and aliases, and the channels next to it are attenuated by the CIC's droop (about 6 dB at channel 24).

A tone of amplitude a LSB at the ADC, at the centre of channel 5, gives a channel amplitude of about 62a. A tone halfway between two channels gives about half that in both and nothing above the noise in any other channel. With white noise of 4 LSB rms at the ADC, I and Q have about 5.6 LSB rms. These figures are from the model unit tests.

Energy
^^^^^^

For every output sample the power is

   p = min((I^2 + Q^2) >> 7, 2^24 - 1)

(the limit is reached only for I = Q = -32,768), and the channel's energy is updated as

   E = E + ((p - E) >> 3)

with the difference taken as a signed 25-bit number and an arithmetic shift. E is 24 bits, never negative, and settles within 7 below a constant p, with a time constant of about 8 frames. ``chan_energy`` is E after the update of the frame it is output with. The energies are kept in the FFT buffer.

Start, loss of alignment and clear
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After a core reset the unit clears its history before it takes a group. The clear resets the CIC integrators and combs, empties the delay line and writes zero to the 64 energies. The delay line is emptied in one cycle: its write pointer starts again at address 0, and the bank takes every word that has not been written since as zero. The unit then waits for a group with ``group_frame_start`` while ``stream_aligned`` is high, which becomes group 0 of frame 0. While it is running, ``group_frame_start`` is not used again.

When ``stream_aligned`` falls, the frame being received is dropped, whatever its length. A frame whose 512 groups were all taken before the fall is still processed and output in full. ``chan_break`` pulses once for each fall, in the cycle after the fall or, if a frame is still being processed, after that frame's channel 63, so the downstream units see every complete frame before the break. Two falls that come while a frame is still being processed give two pulses with at least one cycle between them (up to three are counted). The unit then clears its history as after a reset and waits for the next frame start. A fall that comes while the history is still clear (no group taken since the last clear) starts no new clear.

The CIC is not cleared while the bank phase runs, because the bank starts on the write of the frame's last decimated sample, which can still be in the CIC when alignment falls just after the frame's last group. The delay line is emptied once the bank has finished reading it, and the energies are cleared in 64 cycles once the last frame's energies have been written. The clear therefore ends at most about 1,160 cycles after the last group of the last complete frame, or 66 cycles after the fall if no frame was being processed. The next frame boundary arrives at least 512 groups after the last group of the last complete frame (about 1,480 cycles at the worst drift and buffer jitter). Alignment returns at the earliest 36 characters (about 108 cycles) after the fall, because every lane must pass four K28.5 and the first multiframe of the alignment sequence. So the unit always resumes at the first frame start after alignment returns. A frame start that arrives while the clear is still running is skipped, and the RTL asserts that this never happens.

For the model, a loss of alignment is therefore the same as a core reset: the stream after it is processed from a cleared state, starting at the first group that has ``group_frame_start`` while the stream is aligned.

Schedule
^^^^^^^^

The unit processes one frame at a time, after its last group, in four phases. The delay-line writes of the next frame's samples go on meanwhile.

.. list-table::
   :header-rows: 1

   * - Phase
     - Delay line (1P 512x32)
     - FFT buffer read port
     - FFT buffer write port
     - Cycles
   * - Decimation (continuous)
     - One write per decimated sample, address d mod 512
     - 
     - 
     - 
   * - Bank
     - 512 reads, address (t - k - 64r) mod 512, k from 63 down to 0, r from 0 to 7
     - 
     - v(k) to address k
     - 512 plus one per decimated sample written meanwhile, plus 10
   * - FFT, six passes
     - 
     - x(j), x(j + 32) of the source half
     - y to the other half
     - 6 x 71
   * - Output
     - 
     - X(c) from address c, then E from address 128 + c
     - E to address 128 + c
     - 128 plus 7
   * - Clear
     - Write pointer to 0, unwritten words read as zero
     - 
     - Zero to addresses 128 to 191
     - 64

Each word holds I in bits 31 to 16 and Q in bits 15 to 0, or E in bits 23 to 0. The FFT buffer's first half (addresses 0 to 63) receives the branch outputs, pass 0 writes the second half (64 to 127), and the passes alternate, so pass 5 leaves X in the first half. The energies are kept at addresses 128 to 191, and 192 to 255 are not used. A read and a write of the two-port RAM never meet on one address, because every pass reads one half and writes the other, and in the output phase the energy write of channel c falls in a cycle that reads the energy of channel c + 3 or nothing.

Two 17 x 16 multipliers serve the bank, the FFT and the energy, because the phases never overlap. In the bank they form the I and Q products of one tap per cycle. In the FFT a butterfly takes two cycles, in which they form dr Wr and -di Wi, then dr Wi and di Wr (dr and di being the parts of a - b), so each part of D is the sum of the two products of one cycle. In the output phase they form I^2 and Q^2. Each multiply takes two cycles to meet the clock: the first registers the four products of the operands' bytes and the second adds them. The extra cycle makes an FFT pass 71 cycles long, and in the output phase the channel's sample and old energy are held for one more cycle.

Eight clock gates (``brx_clock_gate``, test enable ``scan_en``) stand in for the load enables of the wider register groups: the decimator's input, integrator and comb registers, the FFT's copy of a, the two multiplicands, the two multipliers, and each of the two accumulators.

Within the bank phase a decimated sample's write has priority over the bank's read. Sample t + 1 + i of the next frame overwrites the sample of age 511 - i, which the bank reads in its first 8(i + 1) reads, while the writes come at most one per 16 cycles. The bank therefore always reads the old sample first.

A frame takes at most 1,097 cycles from its last group to its channel 63 in the unit testbench (runs ``plus`` and ``minus``), against at least 1,480 cycles between two frame ends (1,536 nominal, less 100 ppm and the 48-cycle jitter of the elastic buffers). The RTL asserts that a frame never ends while the previous one is being processed.

Output timing
^^^^^^^^^^^^^

The 64 channels of a frame leave in order 0 to 63, one every second cycle, with channel 0 leaving 960 to 971 cycles after the frame's last group is taken (unit testbench runs ``plus`` and ``minus``). All 64 have left at most 1,097 cycles after that group, well before the next frame ends. ``chan_valid`` and ``chan_break`` are never high in the same cycle.
