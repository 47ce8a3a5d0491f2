BRX receiver strip specification
================================

BRX is the receiver strip of an Argos-4-class beacon payload, built in IHP SG13G2 as one flat block named ``brx``. It takes four 8b/10b lanes from the ADC link PHY on its south edge, aligns them, splits the 20 MHz IF into 64 channels, detects and acquires bursts, demodulates and decodes them, and sends message records to the payload data handler on its north edge. The core runs at 120 MHz. The block holds nine SRAM macros. It was planned at about 31,000 placed instances and 0.62 mm2 of cells. Trial synthesis of the full RTL corrected that plan to about 80,000 cells after synthesis (78,911 in run synth-1) and 1.41 mm2 of cells with the scan flops, in 96,538 instances after repair (run place-5). The budgets below and the Floorplan chapter are sized on the corrected figures.

The ports, command packets, records and registers are given in the Interface chapter. The floorplan, power grid and clock trees are given in the Floorplan chapter.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 8.333 ns
     - North edge, payload clock generator
     - Everything behind the lane buffers
   * - ``rx_clk0`` to ``rx_clk3``
     - 25.0 ns
     - South edge, recovered by the PHY
     - Capture, decoder and write side of that lane's elastic buffer
   * - ``scan_clk``
     - 40.0 ns
     - North edge
     - Every domain in scan shift

The lane clocks have the frequency of the ADC reference and an unknown phase. They are asynchronous to ``core_clk`` and to each other, and the ADC reference may differ from ``core_clk`` by up to 100 ppm. Every crossing uses a Gray pointer or a two-flop synchronizer, and each is bounded in the constraints by a maximum delay of 4.0 ns without clock latency and has no hold check. Clock groups are not used, because they would remove the bound.

In functional mode (``func``) ``test_mode`` and ``scan_en`` are 0. In scan shift (``shift``) both are 1, and a clock mux at the root of each of the five domains selects ``scan_clk``. Every clock gate is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer in that domain. The asynchronous clear of every reset synchronizer is its raw reset gated by ``test_mode``, and in test mode each domain takes ``rst_n`` instead, because the PHY holds the lane resets low during chip scan.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``rst_n``
     - The whole core and all four lane domains are reset. ``cmd_ready`` and ``msg_valid`` are low until the first cycle after the release has passed the synchronizer. ``sync_n`` is low. After the release the channelizer clears its delay line and the energy state in one sweep before it takes a group, and the time base is held at 0 until the first data character after the first alignment.
   * - ``laneN_rst_n``
     - The lane's ``rx_clkN`` domain is reset at once. The assertion reaches the core only through a synchronizer, which clears the read side of the lane's elastic buffer with a synchronous clear from a ``core_clk`` register, so both pointers and both pointer synchronizers are cleared while the reset is seen by either side. The deskew unit masks the lane, stops the sample stream at a group boundary, drops alignment, drives ``sync_n`` low and realigns on the alignment sequence that follows. Captures in progress are aborted, active demodulator contexts end as interrupted, and the channelizer restarts at the next frame boundary. The time base keeps running on another lane.

No port accepts a transfer while the logic behind it is in reset. The lane inputs are not flow controlled, so the characters that arrive while a lane is in reset are lost.

Link
----

The link carries one converter at 80 Msps with 12-bit samples in 16-bit containers, in JESD204B subclass 0 framing without scrambling.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Lanes (L)
     - 4
   * - Octets per frame (F)
     - 1
   * - Samples per frame and lane pair (S)
     - 2
   * - Frames per multiframe (K)
     - 32
   * - Lanes 0 and 1
     - High and low octet of the even sample
   * - Lanes 2 and 3
     - High and low octet of the odd sample
   * - Sample
     - Bits 15 to 4 of the container, two's complement

A group is one character of each lane, so one group carries two ADC samples and arrives once per ``rx_clk`` cycle.

Time base
---------

The time base counts groups. After a core reset it is held at 0 until the first data character after the first alignment, which is count 0. It then runs without reset. The deskew unit keeps a character counter for each lane, incremented on that lane's reads from its buffer and made equal for all lanes at every alignment, and the time base is the counter of the lowest-numbered lane that is out of reset and has been aligned since its own reset. A lane outage therefore does not stop or move the time base, unless all four lanes are down, which is reported as a lane event.

A time frame is 512 groups (1,024 ADC samples, 32 decimated samples, 12.8 us, 1,536 core cycles nominal). Channelizer frames start only at time-frame boundaries, so a time tag keeps a fixed relation to the ADC samples through realignments. Time frame 0 is never processed, because the first alignment after a core reset can come before the channelizer has cleared its history.

Processing
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Memories
     - Function
   * - Lane receiver
     - ``u_lane0`` to ``u_lane3``
     - ``rx_clkN``, ``core_clk``
     - 
     - Capture, 8b/10b decode, restoration of replaced characters, 16-entry elastic buffer with both pointers and their synchronizers
   * - Deskew
     - ``u_deskew``
     - ``core_clk``
     - 
     - Code group synchronization, alignment on multiframe markers across up to 8 characters of skew, time base, group stream
   * - Channelizer
     - ``u_chan``
     - ``core_clk``
     - Delay line 1P 512x32, FFT buffer 2P 256x32
     - Mix by fs/4, decimate by 32, 64-channel polyphase bank oversampled by two, channel energies
   * - Energy detector
     - ``u_edet``
     - ``core_clk``
     - Snapshots A and B, 1P 512x32
     - Triggers, pending and owned flags, captures of 512 channel samples, wideband captures
   * - Acquisition
     - ``u_acq``
     - ``core_clk``
     - Work RAM 2P 512x32 per pipe, magnitude tiles 0 and 1, 1P 512x32
     - Dechirp for 32 Doppler-rate hypotheses, 512-point FFTs in two pipes, magnitudes, streaming 2-D peak search
   * - Demodulator
     - ``u_demod``
     - ``core_clk``
     - 
     - Four burst contexts, PSK and GMSK soft decisions, synchronization word search
   * - Viterbi decoder
     - ``u_vit``
     - ``core_clk``
     - Path memory 1P 256x64
     - 64-state K=7 rate 1/2 decoder shared by the four contexts
   * - Command and message
     - ``u_ctrl``
     - ``core_clk``
     - 
     - Packet decoder, registers, payload buffers, record formatter

Acquisition delivers its result exactly 48 frames after it starts, whatever its cycle count. Every later decision (context allocation, tracking, reports) is then taken on frame boundaries, so records do not depend on the phase of ``core_clk`` against the lane clocks.

Budgets
-------

Outline
~~~~~~~

The macros cover 889,347 um2: five 1P 512x32 of 416.64 x 191.34 um, the 2P 256x32 of 702.83 x 136.97 um, two 2P 512x32 of 685.49 x 219.77 um and the 1P 256x64 of 784.48 x 118.78 um. With a standard-cell area A at 53% starting utilization, macros included, the core area is (889,347 + A) / 0.53 and the 4.5:1 outline gives a width of the square root of 4.5 times that area. At A = 0.62 mm2 this is 3.58 mm by 0.80 mm. The north row needs 3,239 um of macros and gap plus its channels, so the width is the larger of the two. The first synthesis fixes A. The design as placed has 1.41 mm2 of cells with its scan flops, 2.3 times the plan's estimate, which gives a die of 4,479.36 by 995.40 um (run place-5). The Floorplan chapter gives the derivation.

The RTL is frozen at this size. The die outline is 4,479.36 um wide and 995.40 um high, 4,458,755 um2 at 4.5:1, from the 53% starting utilization. A later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded in the review table.

SRAM read
~~~~~~~~~

The period less setup uncertainty is 8.083 ns. The macros' slow clock-to-output of up to 6.7 ns becomes 7.04 ns with the 5% late derate, which leaves about 1 ns for the wrapper register's setup and the clock skew between macro and register. Every ``DOUT`` bit therefore goes straight into a register in the wrapper, placed at the macro's pin edge, and the data are used one cycle later (two cycles after the request). The macro clock arrives with the registers, within the core tree's skew limit (Clock trees and crossings), so the read path takes no time from it. The kit's Liberty gives a slow clock-to-output of 6.38 to 6.69 ns for the single-port 512x32 and 6.56 to 6.86 ns for the two-port one, under that budget, and with the SRAM clock pins moved to the registers every read path kept 0.72 ns or more of setup slack at slow on the tree stage's estimate (run pad-1).

Deskew latency
~~~~~~~~~~~~~~

From the ``rx_clkN`` edge that samples the last lane's marker to the channelizer input register the budget is 3 core cycles for the write, 3 for the pointer synchronizer, 2 for release and capture and 2 for sample assembly, 10 cycles against the limit of 14. The link from each lane to the deskew unit is registered at both ends because it crosses the lane band, which costs one cycle more than its share. The lane receiver section gives the measured figure, 9 to 10 cycles.

Acquisition grid
~~~~~~~~~~~~~~~~

A full grid of 32 hypotheses must take at most 80,000 core cycles per burst. The acquisition section derives the schedule for one to three pipes and gives the measured count.

False acquisitions
~~~~~~~~~~~~~~~~~~

Acquisition accepts at most 1% of the snapshots that hold white noise alone, at every ``RATE_STEP`` from 1 to 65,535 and at every noise level from 5.6 LSB per component in the snapshot, where the 16-bit noise estimate is 0, up to full scale. The requirements give no figure for false acquisitions, so this is the rate that the reject rule is built to.

With S the 30-bit sum of the grid's 16,384 magnitudes, a result is accepted when

   16,384 x peak > 5 x S + 32,768, or

   4,096 x neighbourhood > 5 x S + 16,384

that is, when the peak exceeds 5 times the mean magnitude plus 2 LSB, or the sum of its 3x3 neighbourhood exceeds 20 times the mean plus 4 LSB. Otherwise it is rejected (burst status 5).

The peak of 16,384 magnitudes of white noise is about 3.6 times their mean, and the distribution of one cell does not depend on how far adjacent hypotheses overlap, so the peak term holds at every ``RATE_STEP``. The neighbourhood term catches a burst whose rate or frequency lies between grid points, whose energy is spread over adjacent cells. Adjacent rows of the grid are correlated at a ``RATE_STEP`` near 0 or 65,536, and at steps near a fraction of 65,536 with a small denominator (21,845 and 13,107, for example), and a noise-only neighbourhood sum rises with that correlation. Its factor of 20 is set for the most correlated steps (1 and 65,535), and the Verification chapter gives the measured rates. Both terms use S in full, so the rule holds where the estimate truncates to 0, and the offsets of 2 and 4 LSB cover noise below about 50 LSB, where the magnitudes are small integers.

A ``RATE_STEP`` of 0 gives every hypothesis the rate 0, so the 32 rows are equal, a peak is reported at hypothesis 0, and only an unchirped burst is found at its bin. The rule applies unchanged.

The rule meets the rate only on white snapshots. A noise-only snapshot in the block comes through the channelizer, whose filter leaves little noise in the outer bins of a channel. Rows that the rate step leaves nearly unchirped therefore carry about 1.9 times the grid's mean magnitude in their in-band bins, and the peak lies in cells noisier than the mean it is compared with. On snapshots of white ADC noise through the channelizer model (run model-1, 1,008 snapshots a setting), the rule accepts the following, so the rate is missed at most settings:

.. list-table:: Noise-only channel snapshots accepted (run model-1)
   :header-rows: 1

   * - ``RATE_STEP``
     - 3.5 LSB at the ADC
     - 12 LSB
     - 31 LSB
     - 123 to 617 LSB
   * - 1, 2, 65,535
     - 0.1% to 1.2%
     - 19% to 33%
     - 95% to 98%
     - 100%
   * - 5
     - 0%
     - 4%
     - 64%
     - 97% to 99%
   * - 16 (reset)
     - 0%
     - 0.4%
     - 11%
     - 26% to 31%
   * - 40
     - 0%
     - 0.1%
     - 3%
     - 8%
   * - 21,845 and 13,107
     - 0% to 0.1%
     - 0.2% to 2%
     - 13% to 29%
     - 29% to 68%

Meeting the rate on such snapshots needs a reference taken where the peak lies, such as the in-band level of the peak's own row, with factors derived for it. Raising the present factors to about 8.5 would also meet it, at a cost of about 4.6 dB of detection. Neither is implemented.

Release 1.3 rejected a result when the neighbourhood sum was at most 16 times the truncated estimate. That held 1% only at a ``RATE_STEP`` of 16 and an estimate of 32 or more. Release 1.4 replaces it, and no register or record field changes with it (Interface). The reject bit can therefore differ from release 1.3's for a grid whose peak or neighbourhood lies between the two thresholds.

Detection
~~~~~~~~~

At the reset ``RATE_STEP`` of 16 and with noise of 1,000 LSB per component, a burst on the grid of bins and hypotheses must be found at its own bin and hypothesis and accepted in 40 of 40 snapshots from an amplitude of 800 LSB or less. The Verification chapter gives the measured figure at each ``RATE_STEP`` of the statistics grid, and figures for bursts that lie half a rate step or half a bin off the grid, which this target does not cover.

Clock trees and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Core tree insertion and skew
     - 2.7 ns, 0.6 ns
   * - Lane tree insertion and skew
     - 2.7 ns, 0.5 ns
   * - Each Gray pointer bus, bit-to-bit spread and slowest bit
     - 1.0 ns, 4.0 ns
   * - Setup uncertainty on ``core_clk``, lane clocks, ``scan_clk``
     - 0.25 ns, 0.5 ns, 1.0 ns
   * - Hold uncertainty
     - 50 ps

Hold is checked at the slow (1.08 V, 125 C) and fast corners, setup at the slow corner.

Insertion and skew are taken over every clock sink of a tree, SRAM clock pins included. The tree stage hangs the SRAM clock pins one stage above the taps, ahead of the registers, and the mend step on the routed layout pads them back to within 0.40 ns of the latest core register at slow (Floorplan, SRAM clock padding). Release 1.4 (eco-16), the layout of this RTL, was built before that step padded them: its sinks arrive at 1.390 to 2.639 ns at the slow corner, a skew of 1.249 ns that misses the limit, while its registers alone arrive within 0.453 ns (run signoff-17, extracted). At the fast corner its skew over every sink is 0.494 ns. The layout that the flow builds now, with the step, meets the limit: its sinks arrive at 2.186 to 2.638 ns at slow, the SRAM clock pins at 2.409 to 2.554 ns, a skew of 0.452 ns (run signoff-19, extracted).

Power
~~~~~

The clock network (clock muxes, trunk, taps, tree buffers, clock gates and their copies, as the sign-off power check counts them) may take at most 19.0 mW on the default workload at the typical corner, half of the 38.02 mW that release 1.2 took (run power-1). The block as a whole must come down by at least as much as the clock network does from that figure.

Port timing
~~~~~~~~~~~

Lane inputs are valid 10 ns after their clock at the pin and held 2 ns past the next edge. They are timed against the clock at the pin, so the capture registers sit on an ungated branch beside the lane's clock mux, about 1.5 ns from the pin at the slow corner. The 2 ns hold window then covers the tree's insertion with hold repair on the inputs, since setup has about 14 ns to spare. The command input delay is 3.3 ns and the message output delay 3.8 ns, both counted from the mean clock arrival at the port registers.

IR drop
~~~~~~~

Static drop is at most 3% of the supply on each rail, 36 mV at 1.2 V. This is the block's share when it is placed in the chip, since the chip's own drop adds to it.

Units
-----

.. include:: units/lane.rst

.. include:: units/chan.rst

.. include:: units/edet.rst

.. include:: units/acq.rst

.. include:: units/demod.rst

.. include:: units/vit.rst

.. include:: units/ctrl.rst
