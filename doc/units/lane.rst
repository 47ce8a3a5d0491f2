Lane receivers and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a receiver (``brx_lane``, instances ``u_lane0`` to ``u_lane3``) placed in its own region at the lane's pin group. It captures the code groups on the lane's recovered clock, decodes them, restores replaced octets and writes the characters into a 16-entry elastic buffer. The read side of the buffer runs on ``core_clk`` and sends the characters over a registered link to the deskew unit (``brx_deskew``, ``u_deskew``) at the centre of the lane band. The deskew unit synchronizes and aligns the four lanes, checks the link, counts errors, keeps the time base and delivers one group a character to the channelizer.

Lane receiver
^^^^^^^^^^^^^

The root of the lane's clock is a clock mux that selects ``rx_clkN`` in functional mode and ``scan_clk`` in test mode. The capture register for ``laneN_data`` sits on the ungated root branch right after the mux. The decoder works on the captured code group in the next cycle, so each character is written one ``rx_clkN`` cycle after it was sampled.

.. list-table:: ``brx_lane`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``rx_clk``, ``lane_data``, ``lane_rst_n``
     - 1, 10, 1
     - in
     - ``rx_clkN``
     - Lane pins, ``lane_data[0]`` is bit ``a`` of ``abcdei fghj``, the first bit on the line
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset pin, combined with the lane reset
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - 1 each
     - in
     - 
     - Scan clock, clock mux select and reset bypass, test enable of the clock gates
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - 
     - Core clock root and synchronized core reset
   * - ``head_valid``, ``head_kind``, ``head_data``
     - 1, 3, 8
     - out
     - ``core_clk``
     - Character sent to the deskew unit, registered. ``head_valid`` is high for one cycle per character.
   * - ``pop``
     - 1
     - in
     - ``core_clk``
     - One credit returned by the deskew unit, taken into a register
   * - ``in_reset``
     - 1
     - out
     - ``core_clk``
     - High while the read side is held clear

The decoder keeps the running disparity, which starts negative after a reset, and follows the received code group even when it is in error, so that a single error is counted once. A code group is a code error when it is not a valid 8b/10b code group for either disparity, and a disparity error when it is valid only for the other disparity. Every data character and the twelve control characters of 8b/10b are decoded. Each character is written into the buffer as a kind and an octet.

.. list-table:: Character kinds
   :header-rows: 1

   * - Kind
     - Character
     - Octet written
   * - 0 ``DATA``
     - Any data character
     - The decoded octet
   * - 1 ``K28_5``
     - K28.5
     - 0xBC
   * - 2 ``K28_0``
     - K28.0
     - 0x1C
   * - 3 ``K28_3``
     - K28.3
     - The last data octet
   * - 4 ``K28_4``
     - K28.4
     - 0x9C
   * - 5 ``K28_7``
     - K28.7
     - The last data octet
   * - 6 ``CONTROL``
     - Any other control character
     - The decoded octet
   * - 7 ``ERROR``
     - Code error, disparity error, or a character written after a dropped one
     - The last data octet

The last data octet is a register in the ``rx_clkN`` domain that takes every decoded data octet and keeps its value across control characters and errors. It is cleared by the lane's reset. In the data phase the transmitter replaces an octet equal to the one a frame earlier by K28.7, or by K28.3 at the end of a multiframe, so the restored octet is the sample octet that was sent. The first data octet after the alignment sequence is never replaced.

Elastic buffer
^^^^^^^^^^^^^^

The buffer holds 16 entries of 11 bits (kind and octet) in flip-flops. Each entry has its own clock gate, enabled on a write to that entry and forced on by ``scan_en``. Its write pointer is a 5-bit Gray counter in the ``rx_clkN`` domain and its read pointer a 5-bit Gray counter in ``core_clk``. Each pointer crosses to the other side through a two-flop synchronizer. The buffer, both pointers and both synchronizers stay in the lane's region, so that every Gray bus is a few tens of microns long and its bit-to-bit spread stays within the limit of the clock trees and crossings budget.

A character is written on every ``rx_clkN`` cycle out of reset. When the buffer holds 16 characters by its synchronized read pointer, the character is dropped, and the next character that finds room is written as an ``ERROR`` with the last data octet. The characters are lost, so the lane's count of characters no longer matches the other lanes until the next alignment. In normal operation the buffer and the lane's queue in the deskew unit together hold the skew of the lane plus a few characters. The buffer cannot fill, because the link drains it faster than the lane writes.

An entry is read at least two ``core_clk`` edges after its write, because the synchronized write pointer trails it.

Lane link
^^^^^^^^^

Lanes 0 and 3 sit three eighths of the die width from the deskew unit at the centre, about 1.6 mm on a die 4.25 mm wide. Every wire of the link therefore runs from a register at one end to a register at the other, and no path crosses the lane band twice in one cycle. The link is credit based. The deskew unit keeps a queue of two characters for each lane, and the lane holds one credit for each free entry.

.. list-table:: Link registers
   :header-rows: 1

   * - Register
     - Unit
     - Content
   * - ``head_valid``, ``head_kind``, ``head_data``
     - lane
     - Character sent in this cycle
   * - ``link_valid``, ``link_kind``, ``link_data``, ``link_reset``
     - deskew
     - The lane's character and ``in_reset``, one cycle later
   * - Queue, two entries and a count
     - deskew
     - Characters received and not yet taken
   * - ``pop``
     - deskew
     - One credit returned
   * - ``pop_taken``, ``credits``
     - lane
     - The returned credit, and the credits left (0 to 2)

The lane sends the entry at the read pointer in any cycle in which the synchronized write pointer shows an entry and it holds a credit or receives one in ``pop_taken``. The character is in the deskew unit's capture register one cycle later. An empty queue passes it straight through, so it can be taken in that cycle. Otherwise it is written to the queue. The character at the front of the queue, or in the capture register when the queue is empty, is the lane's head in what follows, and taking it is a pop. Every pop returns a credit through ``pop`` and ``pop_taken``, and the lane can spend it in the cycle in which ``pop_taken`` is high.

A credit therefore comes back four cycles after the character that used it was sent, and the two credits let a lane deliver one character every two core cycles. The lanes write one character every three core cycles (with up to 100 ppm more), so a held backlog drains at one character every six cycles on balance. A queue is never written while full, and the deskew unit asserts this in simulation.

Deskew
^^^^^^

.. list-table:: ``brx_deskew`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``head_valid``, ``head_kind``, ``head_data``
     - 4, 4x3, 4x8
     - in
     - Characters sent by the four lanes, captured in a register
   * - ``lane_in_reset``
     - 4
     - in
     - Read side of each lane held clear, captured in a register. A lane in reset is treated as empty, and its queue is cleared.
   * - ``pop``
     - 4
     - out
     - Returns one credit to each lane, registered
   * - ``sync_n``
     - 1
     - out
     - SYNC~ to the transmitter, registered, low in reset
   * - ``group_valid``, ``group_data``
     - 1, 32
     - out
     - One data group, lane 0 in bits 31 to 24 and lane 3 in bits 7 to 0
   * - ``group_frame_start``, ``group_multiframe_start``
     - 1, 1
     - out
     - The group's count is a non-zero multiple of 512, the group is at position 0 of its multiframe
   * - ``aligned_groups``
     - 32
     - out
     - Data groups since the latest alignment, 0 for the first, valid with the group
   * - ``stream_aligned``
     - 1
     - out
     - High from an alignment until it is lost
   * - ``time_frame``
     - 32
     - out
     - Time base divided by 512
   * - ``error_count``, ``error_clear``
     - 4x16, 4
     - out, in
     - Error count of each lane, saturating at 65,535, cleared by ``error_clear`` (the clear wins over an error in the same cycle)
   * - ``event_valid``, ``event_code``, ``event_lanes``
     - 1, 4, 4
     - out
     - One lane event a cycle, registered

All outputs are registered. The deskew unit has three states.

.. list-table:: Deskew states
   :header-rows: 1

   * - State
     - ``sync_n``
     - Pops
     - Leaves for
   * - ``SYNC``
     - 0
     - Every lane that has a head character, independently
     - ``ALIGNMENT`` when no lane is in reset and each lane's last four characters were error-free K28.5
   * - ``ALIGNMENT``
     - 1
     - Every lane independently, except a lane that holds its marker
     - ``ALIGNED`` when all four lanes hold their markers. ``SYNC`` when a lane enters reset or the sequence ends unaligned.
   * - ``ALIGNED``
     - 1
     - All four lanes together, when all four have a head character
     - ``SYNC`` when a lane enters reset or a lane is out of step

The count of consecutive K28.5 restarts at 0 on every entry into ``SYNC``, so ``sync_n`` stays low at least until four fresh K28.5 have passed each lane after the request. A lane is in code group synchronization from its fourth K28.5 until its next reset, and only then are its errors counted.

Alignment
^^^^^^^^^

The initial alignment sequence is four multiframes of 32 characters. Each starts with K28.0 and ends with K28.3, and K28.4 is at position 1 of the second. The other positions are not checked. In ``ALIGNMENT`` a lane starts counting its positions at its first error-free K28.0 and discards K28.5 before it. A marker is an error-free K28.3 at position 31 of one of the lane's multiframes. A lane with its marker at the head is not popped.

The first marker opens a hold window. A lane without its marker may then pop 10 more characters. If a lane with a head character still has no marker at its head after 10 characters, the hold is dropped. The held markers are popped in that cycle, and alignment is tried again on the next multiframe. When all four markers are at their heads within the window, they are popped together, the unit enters ``ALIGNED`` and reports event 1. From then on the four lanes are popped only together, and the early lanes keep their skew in their queues and buffers. The window of 10 characters covers the 8 characters of skew that the link allows and up to 2 characters of difference between the lanes' synchronizers.

When a lane pops the last character of its fourth multiframe without alignment, the sequence has ended unaligned. The unit reports event 4, with the lanes that had no marker at their heads, and returns to ``SYNC``, which lowers ``sync_n`` and asks for a new sequence.

After alignment the unit keeps one multiframe position for all lanes. The remaining multiframes of the sequence are consumed without output. The data phase starts at the first multiframe start at which no lane shows K28.0, and that group is the first data group.

Link checks and errors
^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Checks on each popped character
   :header-rows: 1

   * - Case
     - State
     - Action
   * - Code or disparity error
     - Any
     - Counted. In the data phase the group carries the lane's last data octet.
   * - K28.3 not at position 31
     - ``ALIGNED``
     - The lane is out of step. Counted, the group is not passed on, alignment is dropped with event 2 for the lanes concerned, and ``sync_n`` falls.
   * - K28.5, K28.0, K28.4 or another control character
     - ``ALIGNED``, data phase
     - Counted as misplaced. The group carries the character's octet.
   * - K28.7 at position 31
     - ``ALIGNED``, data phase
     - Counted as misplaced. The group carries the restored octet.
   * - Marker with a code or disparity error
     - ``ALIGNMENT``
     - Counted and not taken as a marker. The lane continues into the next multiframe, and the hold window of the other lanes runs out.
   * - Lane enters reset
     - ``ALIGNED``
     - The stream stops after the last complete group. Event 2 for the lanes in reset, ``sync_n`` falls.
   * - Lane enters reset
     - ``SYNC``, ``ALIGNMENT``
     - ``sync_n`` falls or stays low. No event.
   * - All four lanes in reset
     - Any
     - Event 3 when the last lane enters reset, and none for lanes already in reset when a core reset ends. If it meets event 2 in the same cycle, it follows one cycle later.

.. list-table:: Lane events
   :header-rows: 1

   * - Code
     - Cause
     - ``event_lanes``
   * - 1
     - Lanes aligned
     - All four
   * - 2
     - Alignment lost
     - Lanes that entered reset, or lanes out of step
   * - 3
     - All four lanes in reset
     - All four
   * - 4
     - Alignment sequence ended unaligned
     - Lanes without a marker at their heads

Time base
^^^^^^^^^

The deskew unit keeps a 41-bit character counter for each lane. After a core reset the counters are held at 0 until the first data group after the first alignment, which has count 0. From then on each counter is incremented on every pop of its lane, in every state. At each alignment every counter is set to the reference counter plus one, so the markers, which were sent together, have equal counts. The reference is the counter of the lowest-numbered lane that is out of reset and has been aligned since its own reset. When no lane qualifies (all four lanes have been in reset since the last alignment), the time base holds its last value, and the counters resume from it at the next alignment.

The time base is a register loaded with the reference counter in every cycle. Its value with a data group is that group's count. ``time_frame`` is the count shifted right by 9 bits, and ``group_frame_start`` marks each count that is a non-zero multiple of 512. Time frame 0 is left unmarked, so the channelizer's first frame after a core reset is time frame 1. Because a lane that stays out of reset counts each of its characters exactly once, a reset of any other lane, or a change of the reference lane, leaves the counts in the same relation to the samples.

Resets
^^^^^^

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Lane side (``rx_clkN``)
     - Read side and deskew (``core_clk``)
   * - ``laneN_rst_n``
     - Asserted at once through the lane's reset synchronizer (raw reset ``laneN_rst_n`` and ``rst_n``). The write pointer, its Gray register, the read pointer synchronizer, the running disparity and the last data octet are cleared. Released two ``rx_clkN`` edges after the pin.
     - A two-flop synchronizer of the same raw reset feeds the clear register, so ``in_reset`` rises on the third ``core_clk`` edge after the pin at most. The clear holds the read pointer, its Gray register and ``head_valid`` at 0 while the write pointer synchronizer settles on the cleared write pointer, restores the two credits and discards ``pop_taken``. The deskew unit takes ``in_reset`` into ``link_reset`` on the next edge, clears the lane's queue, treats the lane as empty and acts as in the checks table, so ``sync_n`` falls on the second edge after ``in_reset`` rises.
   * - ``rst_n``
     - Every lane domain is reset at once, as for a lane reset.
     - The core is reset through its own synchronizer. Every lane's clear register is set, and the deskew unit returns to ``SYNC`` with ``sync_n`` low, the time base at 0 and the error counts at 0.

On release the lane side leaves reset two ``rx_clkN`` edges after the pin, and writes its first character one cycle later. The read side leaves its clear three ``core_clk`` edges after the pin, at most 25 ns, when both Gray pointers and both synchronizers are 0. A Gray bus therefore changes only while both of its ends are cleared, or by one step at a time.

In test mode the asynchronous clear of the lane's reset synchronizer is released and the lane domain takes ``rst_n`` instead, because the PHY holds the lane resets low during chip scan.

A reset must stay low for at least three ``core_clk`` cycles. A shorter lane reset can clear the write side without the read side seeing it. With three cycles the clear lasts at least two, which is needed to discard a credit that the deskew unit returned in the cycle before it saw ``in_reset``.

Deskew latency
^^^^^^^^^^^^^^

The latency is counted from the ``rx_clkN`` edge that samples the last lane's marker to the ``core_clk`` edge that loads the channelizer input register, which follows the deskew unit's group register directly.

.. list-table:: Latency budget in core cycles
   :header-rows: 1

   * - Step
     - Budget
     - Design
   * - Decode and write, one ``rx_clkN`` cycle
     - 3
     - 3
   * - Write pointer synchronizer, up to one cycle of phase and two flops
     - 3
     - 2 to 3
   * - Send register, link capture register with release, and group register
     - 2
     - 3
   * - Sample assembly and channelizer input register
     - 2
     - 1
   * - Total
     - 10
     - 9 to 10

The link takes one cycle more than its share of the budget, because it is registered at both ends to cross the lane band. The total stays within the budget of 10 cycles and 4 cycles under the limit of 14. The unit testbench (``tests/unit/lane/run.sh``) measures the latency on the marker and on every data group of the last lane, at random phases and at +100 or -100 ppm between the lane clocks and ``core_clk``. It does not include the channelizer and adds one edge after the group register for its input register. The runs ``ppm_long_plus`` and ``ppm_long_minus`` (14,000 data groups each, 5 and 8 characters of skew) gave 9 and 10 cycles. The latency is 9 cycles in most phases because one ``rx_clkN`` cycle is three ``core_clk`` cycles, and 10 where the drift brings a write pointer change next to a ``core_clk`` edge.

.. list-table:: Measured deskew latency (``tests/unit/lane/run.sh``, runs ``sweep_skew0`` to ``sweep_skew8``)
   :header-rows: 1

   * - Skew of the last lane, characters
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Latency, core cycles
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9

The latency check was seen to fail on a copy of the RTL in which six extra ``core_clk`` register stages were inserted after the write pointer synchronizer (``u_write_sync``) of every lane receiver. In run ``sweep_skew0`` the copy reported 15 cycles on the marker and on the data and failed with "deskew latency above 14 core cycles", while the unchanged RTL gave 9 cycles in the same run.

Known limitations
^^^^^^^^^^^^^^^^^

A lane reset is asserted at once in the lane domain but reaches the read side only after its synchronizer, two or three ``core_clk`` cycles later. In that interval the synchronized write pointer can jump to 0, and the read side can send up to three stale characters, which were written earlier in the same buffer. In ``ALIGNED`` at most one group that holds such a character can be passed on before the stream stops.

The character model in the reference model (``LinkModel``) runs three core cycles a character through the link registers, queues and credits, but does not follow clock phases or the buffer's drop on a full buffer, so it is exact for the group stream, the counts and the events, but not for the cycle at which they appear.
