Acquisition
~~~~~~~~~~~

The acquisition engine (``u_acq``, module ``brx_acq``) searches a full snapshot for a burst over 512 frequency bins and 32 Doppler-rate hypotheses. It reads the snapshot once per round of hypotheses and broadcasts every word to ``PIPES`` identical pipes. Each pipe removes the chirp of its own hypothesis and runs a 512-point FFT in its own two-port 512x32 work RAM. The magnitudes of the finished rows are then streamed, one hypothesis at a time, through a 2-D peak search that keeps its history in the two single-port magnitude tiles. The result is delivered exactly 48 frames after the grid starts.

``PIPES`` may be 1, 2 or 3, and the top sets it to 2 (``ACQ_PIPES``). The arithmetic and the result do not depend on it, only the cycle count does.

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
     - Test enable of the pipe clock gates
   * - ``cfg_rate_step``
     - 16
     - in
     - ``RATE_STEP`` register, sampled at the start of each grid
   * - ``frame_tick``
     - 1
     - in
     - The channel-0 output of every channelizer frame
   * - ``snap_full``
     - 2
     - in
     - Snapshot A (bit 0) or B (bit 1) holds a complete burst capture
   * - ``snap_channel``, ``snap_tag``
     - 2x6, 2x32
     - in
     - Channel and start frame of each snapshot
   * - ``read_select``, ``read_enable``, ``read_address``
     - 1, 1, 9
     - out
     - Snapshot read request, 0 selects A
   * - ``read_data``
     - 32
     - in
     - Snapshot word, two cycles after its request
   * - ``snap_done``
     - 2
     - out
     - One-cycle pulse that frees the snapshot whose result is delivered
   * - ``result_valid``
     - 1
     - out
     - One-cycle pulse. ``result_bin`` to ``result_reject`` are held until the next result
   * - ``result_channel``, ``result_tag``
     - 6, 32
     - out
     - Channel and tag of the latest grid's snapshot, loaded at the grid's start tick
   * - ``result_bin``, ``result_hypothesis``
     - 9, 5
     - out
     - Position of the peak
   * - ``result_peak``, ``result_noise``
     - 16, 16
     - out
     - Peak magnitude and noise estimate
   * - ``result_reject``
     - 1
     - out
     - Neither the peak nor its neighbourhood is strong enough against the noise
   * - ``grid_cycles_last``, ``grid_cycles_max``
     - 20, 20
     - out
     - Busy cycles of the last grid and the largest since reset, saturating at 2^20-1

Grid start and result timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine is idle when no grid is running and no result is waiting. A grid starts at the first ``frame_tick`` at which the engine is idle and a snapshot is eligible. A snapshot is eligible while ``snap_full`` is set, except that after its ``snap_done`` it is not eligible again until ``snap_full`` has been seen low. If both are eligible, the one with the older tag is taken, that is B when ``snap_tag[1] - snap_tag[0]`` is negative as a 32-bit two's-complement number, and A otherwise. The channel, tag and ``cfg_rate_step`` are sampled at the start tick.

The result is delivered at the 48th ``frame_tick`` after the start tick, whatever the grid's cycle count. ``result_valid`` and the snapshot's bit of ``snap_done`` are high for one cycle, the cycle after that tick, and the engine is idle from then on, so the next grid can start at the following tick at the earliest. The first snapshot read is issued in the cycle after the start tick. Nominally the 48 frames are 48 x 1,536 = 73,728 cycles. A grid that has not finished when its 48th tick arrives is a design error, and an assertion in ``brx_acq`` reports it. Frame ticks stop while the lanes are unaligned, and the result then waits for them.

Grid schedule
^^^^^^^^^^^^^

The 32 hypotheses are taken in rounds. In round r, pipe p works on hypothesis h = r x ``PIPES`` + p, and a pipe whose h would be 32 or more is idle for the round with its clock gated. A round runs five FFT passes in all active pipes in lockstep, then streams each of its rows through the peak search in hypothesis order. After the last round one flush stream evaluates the candidates of hypothesis 31. Every phase has a fixed length, and the phases follow each other without gaps, so the cycle count of a grid does not depend on the data.

.. list-table::
   :header-rows: 1

   * - Phase
     - Source and sink
     - Cycles
   * - Pass 1, radix 4
     - Snapshot, dechirp, butterfly, work RAM
     - 512 + 12
   * - Passes 2 to 4, radix 4
     - Work RAM to work RAM
     - 512 + 9 each
   * - Pass 5, radix 2
     - Work RAM to work RAM
     - 512 + 7
   * - Row stream
     - One pipe's work RAM and the older tile, magnitude, peak search, the newer tile
     - 514 + 4
   * - Flush stream
     - The older tile, peak search
     - 514 + 6

The added cycles of a pass are its latency from the first read request to the first write, so the next pass issues its first read after the last write of the one before. A round of FFT passes takes 2,606 cycles, every row stream 518 and the flush 520. With R = ceil(32 / ``PIPES``) rounds, a grid takes R x 2,606 + 32 x 518 + 520 cycles.

.. list-table::
   :header-rows: 1

   * - ``PIPES``
     - Rounds
     - Grid cycles
     - Against 80,000
     - Against 48 frames (73,728)
   * - 1
     - 32
     - 100,488
     - misses by 20,488
     - misses
   * - 2
     - 16
     - 58,792
     - 21,208 to spare
     - 14,936 to spare
   * - 3
     - 11
     - 45,762
     - 34,238 to spare
     - 27,966 to spare

One pipe therefore misses the limit of 80,000 cycles, as the design review found for any single-pipe schedule (its lower bound is 32 x 5 x 512 = 81,920 cycles of passes alone). With one pipe the result cannot be delivered at the 48th frame, and the engine is only usable with frame ticks at least 2,094 cycles apart. Two and three pipes meet both limits. ``grid_cycles_last`` and ``grid_cycles_max`` count the cycles from the first cycle of pass 1 of the first round to the last cycle of the flush, and the acquisition unit testbench measures the counts in the table for all three values of ``PIPES`` (with frame ticks 2,200 cycles apart for one pipe).

Dechirp
^^^^^^^

A snapshot word n (0 to 511) holds ``{I, Q}``, 16 bits each, two's complement. For hypothesis h the dechirp phase of sample n, in units of 2^-16 cycle, is

   rate(h) = ((h - 16) x ``RATE_STEP``) mod 2^16

   phase(h, n) = (rate(h) x (n(n-1)/2 mod 2^16)) mod 2^16

which is the phase of a frequency ramp of rate(h) x 2^-16 cycle per sample per sample that starts at zero frequency at sample 0. The sample is multiplied by exp(-j 2 pi a / 512), where the angle a = phase(h, n) >> 7 takes the top 9 bits. The phase is truncated, so the angle error is between 0 and 1/512 of a cycle.

Sine and cosine come from one quarter-wave table of 129 entries, S(i) = round(32767 sin(2 pi i / 512)) for i = 0 to 128, unsigned 15-bit values. With q = a[8:7] and i = a[6:0]:

.. list-table::
   :header-rows: 1

   * - q
     - sin(a)
     - cos(a)
   * - 0
     - S(i)
     - S(128 - i)
   * - 1
     - S(128 - i)
     - -S(i)
   * - 2
     - -S(i)
     - -S(128 - i)
   * - 3
     - -S(128 - i)
     - S(i)

A rotation of (x, y) by angle a uses c = cos(a) and s = -sin(a):

   x' = sat((x c - y s + 2^14) >> 15)

   y' = sat((x s + y c + 2^14) >> 15)

Here >> is an arithmetic shift, so the rounding is half up, and sat() limits to -32768 to 32767. The same rotation applies the FFT twiddles below. The table is generated into ``brx_acq_sine_rom`` by its script, and the model computes it with the same formula.

FFT
^^^

Each pipe computes X(k) = (1/512) sum x(n) exp(-j 2 pi n k / 512) in place in its work RAM, with decimation in frequency in four radix-4 passes and one radix-2 pass. A work RAM word holds ``{I, Q}`` like a snapshot word. The work RAM has one read and one write port, and every pass reads one word and writes one word per cycle.

Pass s (s = 1 to 4) has span L = 128 / 4^(s-1). Its 128 groups are read in order, and group g reads its four words m = 0 to 3 in order at address {g[6:9-2s], m, g[8-2s:0]}, that is b x 4L + m x L + i with b = g / L and i = g mod L. Output j of the group is written in order to the address from which input j was read. Pass 1 reads the snapshot at these addresses and dechirps each word before the butterfly. Pass 5 reads and writes the words in natural order and combines each pair 2g, 2g+1.

The radix-4 butterfly forms, from the group inputs x0 to x3 and with exact sums,

   y0 = x0 + x1 + x2 + x3

   y1 = x0 - j x1 - x2 + j x3

   y2 = x0 - x1 + x2 - x3

   y3 = x0 + j x1 - x2 - j x3

and scales each component with rounding as (y + 2) >> 2, which gives a result from -32768 to 32768. Output j is then rotated by the twiddle angle a = (i x j x 4^(s-1)) mod 512 with the rotation above, which rounds and saturates it to 16 bits. Output 0 and angle 0 are rotated too, so they are scaled by 32767/32768.

The radix-2 butterfly forms y0 = x0 + x1 and y1 = x0 - x1 and scales each component as sat((y + 1) >> 1). It has no twiddle.

After pass 5 the work RAM holds bin k at the address {k[1:0], k[3:2], k[5:4], k[7:6], k[8]}. The scaling by 1/512 in total cannot overflow before the twiddle rotations, and the only saturation that can occur is at a rotation of a component near full scale or at the radix-2 output of two full-scale inputs of opposite sign. A tone of amplitude A in the snapshot gives a bin of magnitude about A, and white noise of standard deviation sigma per component gives bins of sigma / sqrt(512), about sigma / 22.6, per component.

Magnitude
^^^^^^^^^

The magnitude of a bin with components I and Q is

   a = max(\|I\|, \|Q\|), b = min(\|I\|, \|Q\|)

   mag = a + ((3 x b) >> 3)

with \|-32768\| = 32768. It is an unsigned 16-bit value of at most 45,056, so no saturation is needed. Its error against sqrt(I^2 + Q^2) is between -2.8% and +6.8%.

Magnitude tiles and peak search
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The peak search looks at every cell (h, k) of the 32 x 512 magnitude grid and keeps the largest, together with the sum of its 3x3 neighbourhood. Bins wrap modulo 512, so bins 511 and 0 are neighbours. Hypotheses do not wrap, and the rows above 31 and below 0 count as zero.

The rows arrive one at a time in hypothesis order. A tile word at address k holds the magnitudes of bin k of two adjacent hypotheses, the older in bits 31 to 16 and the newer in bits 15 to 0. The stream of row h reads tile (h mod 2), which holds rows h-2 and h-1, and writes tile ((h+1) mod 2) with rows h-1 and h, so the two tiles alternate at every row and each does one access per cycle. With two pipes the newer tile word of an odd row holds the two pipes' magnitudes of one bin. During the stream of row 0 the tile contents are ignored and rows -2 and -1 are taken as zero.

A row stream has 514 steps. Step t reads bin k = (t - 1) mod 512 from the pipe's work RAM at the address of bin k, so the bins run 511, 0, 1, ..., 511, 0. The older tile is read at bin k three cycles later, so that its word arrives together with the magnitude. Steps 1 to 512 write the newer tile and add the magnitude to the noise sum. A shift register holds the columns of three consecutive steps, each column with rows h-2, h-1 and h, and from step 2 on the middle column is bin k-1 of row h-1, the candidate. The candidate's neighbourhood sum is the sum of the nine values. The stream of row 0 has no candidates, and the flush stream, which reads tile 0 and takes row 32 as zero, evaluates row 31.

The candidates are thus evaluated in the order of hypothesis, then bin. A candidate replaces the kept peak when it is the first of the grid or its magnitude is strictly greater, so of equal magnitudes the lowest hypothesis wins and then the lowest bin. The peak at hypothesis 0, at hypothesis 31 and on either side of a tile change is found with the same rule, because every row's neighbours are both in the column that the search holds.

Noise and reject
^^^^^^^^^^^^^^^^

The noise sum S is the sum of all 16,384 magnitudes of the grid, 30 bits wide. The noise estimate ``result_noise`` is S shifted right by 14 bits, the mean magnitude truncated to 16 bits. The mean includes the burst's own energy in every row, so a strong burst raises it.

A result is accepted when either of two comparisons with S holds:

   16,384 x peak > 5 x S + 32,768

   4,096 x neighbourhood > 5 x S + 16,384

that is, when the peak exceeds 5 times the mean magnitude plus 2 LSB, or the neighbourhood sum of the peak exceeds 20 times the mean plus 4 LSB. Otherwise it is rejected. Both comparisons are exact and 33 bits wide, and they share the sum 5 x S. They are made from S, not from the truncated estimate. The specification's Budgets section gives the rule's reasons and the false-acquisition rate, and the Verification chapter gives the measured rates and detection figures. A rejected result is still delivered and reported with burst status 5.

Release 1.3 rejected a result when the neighbourhood sum was at most 16 times the truncated estimate. With a small ``RATE_STEP`` the adjacent hypotheses are correlated and noise alone passed that rule too often, and with an estimate of 0 every grid that was not all zero passed it.

Memories
^^^^^^^^

Each pipe has one ``brx_sram_tp`` 512x32 work RAM, and the peak search has two ``brx_sram_sp`` 512x32 tiles. Read data arrives two cycles after its request through the wrapper's output register. In a pass, output j of group g is written 7 + 2 (work RAM source) or 7 + 5 (snapshot source) cycles after input j was read, and 5 + 2 cycles for pass 5, so a write always falls on a group whose reads have ended, and every group's addresses differ from those of the groups read at the same time. The next pass starts after the last write. A work RAM is therefore never read and written at one address in one cycle, and the wrapper asserts it. A tile is read in one row stream and written in the next, and the stream length leaves one cycle after its last read for the last write, so a tile never takes a read and a write in one cycle. An assertion in the peak search checks it.

Clock gating
^^^^^^^^^^^^

Each pipe, its work RAM included, runs on its own ``brx_clock_gate`` with ``scan_en`` as test enable. The gate is open in every cycle of a round in which the pipe has a hypothesis, and closed between grids and in the last round of three pipes for the pipe that has none. The sequencer, the snapshot sample register that all pipes share and the peak search are not gated.
