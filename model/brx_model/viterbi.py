CONSTRAINT = 7
STATES = 64
POLYNOMIALS = (0o171, 0o133)
TAIL_BITS = CONSTRAINT - 1
METRIC_BITS = 8
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_START = 32
SOFT_MAX = 7
ROWS_PER_CONTEXT = 64
CONTEXTS = 4


def parity(value):
    return bin(value).count("1") & 1


def branch_bits(state, bit):
    """Code bits of the transition from state on input bit.

    The state holds the six previous input bits, the newest in bit 5. The
    generator's most significant tap is the current input.
    """
    window = (bit << 6) | state
    return parity(window & POLYNOMIALS[0]), parity(window & POLYNOMIALS[1])


def encode(bits):
    """Rate 1/2 code bits of bits followed by the tail, as one flat list."""
    state = 0
    out = []
    for bit in list(bits) + [0] * TAIL_BITS:
        out.extend(branch_bits(state, bit))
        state = (bit << 5) | (state >> 1)
    return out


def cost(expected, soft):
    if expected:
        return -soft if soft < 0 else 0
    return soft if soft > 0 else 0


# branch bits of each state's two incoming transitions, from predecessor
# 2s mod 64 (decision 0) and 2s+1 mod 64 (decision 1)
INCOMING = []
for _state in range(STATES):
    _bit = _state >> 5
    _low = (_state << 1) & (STATES - 1)
    INCOMING.append((branch_bits(_low, _bit), branch_bits(_low | 1, _bit)))


def start_metrics():
    return [0] + [METRIC_START] * (STATES - 1)


def less(a, b):
    """a < b for modulo metrics whose spread stays under half the range."""
    difference = (a - b) & METRIC_MASK
    return difference >= (1 << (METRIC_BITS - 1))


def acs(metrics, soft0, soft1):
    """One trellis step. Returns the new metrics and the 64-bit decision word."""
    new = [0] * STATES
    decisions = 0
    for state in range(STATES):
        low = (state << 1) & (STATES - 1)
        (a0, a1), (b0, b1) = INCOMING[state]
        candidate0 = (metrics[low] + cost(a0, soft0) + cost(a1, soft1)) & METRIC_MASK
        candidate1 = (metrics[low | 1] + cost(b0, soft0) + cost(b1, soft1)) & METRIC_MASK
        if less(candidate1, candidate0):
            new[state] = candidate1
            decisions |= 1 << state
        else:
            new[state] = candidate0
    return new, decisions


def traceback(rows, payload_bits):
    """Payload from decision rows 0..N-1, first bit in bit 55."""
    state = 0
    payload = 0
    for step in range(len(rows) - 1, -1, -1):
        bit = state >> 5
        if step < payload_bits:
            payload = (payload >> 1) | (bit << 55)
        state = ((state << 1) & (STATES - 1)) | ((rows[step] >> state) & 1)
    return payload


class Viterbi:
    """The shared decoder: context store and path memory of four contexts."""

    def __init__(self):
        self.store = [start_metrics() for _ in range(CONTEXTS)]
        self.memory = [0] * (CONTEXTS * ROWS_PER_CONTEXT)

    def step(self, context, index, soft0, soft1):
        metrics = start_metrics() if index == 0 else self.store[context]
        self.store[context], decisions = acs(metrics, soft0, soft1)
        self.memory[context * ROWS_PER_CONTEXT + index] = decisions
        return decisions

    def traceback(self, context, steps, payload_bits):
        base = context * ROWS_PER_CONTEXT
        return traceback(self.memory[base:base + steps], payload_bits)


def decode(soft, payload_bits):
    """Decode one burst's soft decisions (2 per step) in a fresh decoder."""
    decoder = Viterbi()
    steps = len(soft) // 2
    for index in range(steps):
        decoder.step(0, index, soft[2 * index], soft[2 * index + 1])
    return decoder.traceback(0, steps, payload_bits)
