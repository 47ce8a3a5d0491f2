Viterbi decoder
~~~~~~~~~~~~~~~

The Viterbi decoder (``u_vit`` inside ``u_demod``, module ``brx_vit``) decodes the rate 1/2, K = 7 convolutional code of all four demodulator contexts. It makes one trellis step of 64 states for the context whose request it serves, keeps the state metrics of the other three contexts in a context store, writes its decisions to the path memory, and traces back from state 0 once the tail has been decoded.

Code
^^^^

The encoder state holds the six previous input bits, the newest in bit 5, and starts at 0 for the first payload bit. An input bit b leaves the state s and makes the 7-bit window w = b x 64 + s, the code bits c0 = parity(w AND 171 octal) and c1 = parity(w AND 133 octal), and the next state b x 32 + s >> 1. The payload is followed by six zero tail bits, so the encoder ends in state 0 after ``PAYLOAD_BITS`` + 6 steps. The path memory gives each context 64 rows, which limits the payload to 58 bits, and the register limit of 56 applies.

Trellis step
^^^^^^^^^^^^

A soft decision x lies between -7 and +7, positive for a 1. The cost of expecting a 1 is max(0, -x) and of expecting a 0 is max(0, x), and a branch metric is the sum of the costs of its two code bits (0 to 14). State s' has the predecessors 2s' mod 64 (decision 0) and 2s' mod 64 + 1 (decision 1), both with input bit s' >> 5. Each candidate is the predecessor's metric plus the branch metric, modulo 256. The smaller candidate survives, and on a tie decision 0 is taken.

Path metrics are 8 bits wide and wrap, and two candidates are compared by the sign bit of their difference modulo 256, so no normalization step is needed. The comparison is correct while the candidates differ by less than 128. Every state is reached from every other in six steps, so after six steps the metrics spread by at most 6 x 14 = 84, and two candidates differ by at most 84 + 14 = 98. The first step starts from state 0 at 0 and every other state at 32, which bounds the spread by 32 + 5 x 14 = 102 over the first six steps and the candidate difference by 116. The model's metric test measures a largest difference of 70 on random soft decisions.

Schedule
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - Exchange
     - Only when the context's metrics are in the store, or for step 0. For 64 cycles the working metrics and the context's store slot shift through each other, one metric a cycle, so that the slot takes the metrics of the context that held the working metrics. For step 0 the start metrics are shifted in instead.
   * - Step
     - The add-compare-select of all 64 states updates the working metrics and the decision word
   * - Write
     - The decision word is written to row 64 x context + step of the path memory
   * - Traceback
     - After the last step, rows N - 1 down to 0 are read, one a cycle, starting from state 0

A request is taken only while the decoder is idle (``step_ready``), so a step takes 3 cycles when its context holds the working metrics and 67 cycles with an exchange, and a traceback of N steps takes about N + 4. The demodulator makes one request per two symbols of a context, that is one every 8 frames (12,288 cycles), so the decoder is idle most of the time.

In the traceback, the row of step t gives the predecessor ((s << 1) AND 63) + bit s of the row, and the decoded bit of step t is bit 5 of s. The bits of steps ``PAYLOAD_BITS`` - 1 down to 0 are shifted into the payload from bit 55 downwards, so the first bit ends in bit 55 and the unused bits stay zero. ``payload_write`` then carries the payload for one cycle.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1, 1, 1
     - in
     - Core clock, core reset, test enable of the clock gates
   * - ``step_valid``, ``step_ready``
     - 1, 1
     - in, out
     - Step request handshake
   * - ``step_context``, ``step_index``, ``step_soft0``, ``step_soft1``
     - 2, 6, 4, 4
     - in
     - Context, step number, soft decisions of c0 and c1
   * - ``step_last``, ``step_payload_bits``
     - 1, 6
     - in
     - Last step of the burst, and its payload length for the traceback
   * - ``payload_write``, ``payload_context``, ``payload_data``
     - 1, 2, 56
     - out
     - Decoded payload

Implementation
^^^^^^^^^^^^^^

The add-compare-select network, the working metrics (512 flops) and the decision word (64 flops) form one module, ``brx_vit_acs``, so that placement can keep the loop short. Its clock is gated by a ``brx_clock_gate`` that is enabled only in the exchange and step cycles, with ``scan_en`` as test enable. The four branch metrics are formed from the soft decisions when a request is taken and are held in registers, so that a step starts from them. One step is an 8-bit add, an 8-bit subtract and a 2:1 select, followed by the 2:1 select of the exchange shift, which closes in one cycle at 8.333 ns. A branch metric is 0 to 14 and fits 4 bits, because a soft decision never takes -8.

The working metrics always hold the metrics of one context. The context store (``brx_vit_store``) holds those of the other three in three slots of 64 8-bit metrics, each a shift register with its own clock gate, 1,536 flops in all. A 2-bit tag for the working metrics and one for each slot name their contexts, and reset gives context 0 to the working metrics and contexts 1 to 3 to the slots. The metrics have no reset, because step 0 never reads them. The path memory is a ``brx_sram_sp`` of 256 x 64, with rows 64c to 64c + 63 belonging to context c. The traceback (``brx_vit_traceback``) issues one read a cycle and follows the state with the data two cycles later.
