from dataclasses import dataclass

import numpy as np

from . import viterbi

CONTEXTS = 4
CHANNELS = 64
CHANNEL_SIGN = 1
SYMBOL_SAMPLES = 4
SYNC_WORD = 0xF948
SYNC_BITS = 16
DUPLICATE_SPAN = 16
FREQUENCY_MASK = 0x3FFF
PAYLOAD_MAX_BITS = 56

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
ACCUMULATOR_BITS = 21
SYMBOL_LIMIT = 511
MANTISSA_BITS = 8
SOFT_SHIFT = 12
SOFT_SHIFT_KNEE = 181
SAMPLE_COUNT_MAX = 1023

SEARCH, CONFIRM, DATA = 0, 1, 2

DECODED, TIMEOUT, INTERRUPTED, DUPLICATE, NO_CONTEXT, REJECTED = range(6)


# transmitted waveform

def sync_bits():
    return [(SYNC_WORD >> (SYNC_BITS - 1 - i)) & 1 for i in range(SYNC_BITS)]


def encode(payload):
    return viterbi.encode(payload)


def burst_symbols(payload):
    """Symbols after the preamble: synchronization word, then code bits."""
    return sync_bits() + encode(payload)


def psk_phases(symbols):
    """Carrier phase of each symbol in cycles; a 1 inverts the phase."""
    return 0.5 * (np.cumsum(np.asarray(symbols, dtype=np.int64)) & 1)


def gmsk_levels(symbols):
    """Frequency level of each symbol; a 1 raises the frequency."""
    return 2.0 * np.asarray(symbols, dtype=np.float64) - 1.0


# arithmetic shared with the RTL

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def payload_length(value):
    value &= 0x3F
    return value if 8 <= value <= PAYLOAD_MAX_BITS else PAYLOAD_MAX_BITS


def timeout_symbols(value):
    value &= 0xFF
    return value if value else 256


def burst_frequency(channel, fft_bin):
    return (channel * 256 + signed(fft_bin, 9)) & FREQUENCY_MASK


def frequency_distance(a, b):
    difference = (a - b) & FREQUENCY_MASK
    return min(difference, FREQUENCY_MASK + 1 - difference)


def nco_phase(offset, fft_bin, hypothesis, rate_step):
    """Phase in 2^-16 cycle of the sample offset frames after the tag."""
    n = offset & 0x1FFFF
    triangle = ((n * ((n - 1) & 0x1FFFF)) & 0x1FFFF) >> 1
    rate = ((hypothesis - 16) * rate_step) & 0xFFFF
    linear = ((fft_bin * n) & 0x1FF) << 7
    return (linear + rate * triangle) & 0xFFFF


def derotate(real, imag, phase):
    """Multiply by exp(-j*2*pi*phase/65536), gain 1.6468, 12 CORDIC steps."""
    turned = (phase + 8192) & 0xFFFF
    quadrant = turned >> 14
    angle = (turned & 0x3FFF) - 8192
    if quadrant == 0:
        x, y = real, imag
    elif quadrant == 1:
        x, y = imag, -real
    elif quadrant == 2:
        x, y = -real, -imag
    else:
        x, y = -imag, real
    for step, atan in enumerate(CORDIC_ANGLES):
        if angle >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle - atan
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle + atan
    return x, y


def clamp(value, limit):
    return max(-limit, min(limit, value))


def level_shift(real, imag):
    """Symbol shift and soft-decision shift from the first full symbol."""
    magnitude = abs(real) + abs(imag)
    shift = max(0, magnitude.bit_length() - MANTISSA_BITS)
    mantissa = magnitude >> shift
    return shift, SOFT_SHIFT + (1 if mantissa >= SOFT_SHIFT_KNEE else 0)


def soft_value(value, shift):
    magnitude = min(viterbi.SOFT_MAX, abs(value) >> shift)
    return -magnitude if value < 0 else magnitude


def mismatches(bits, trusted, word):
    return bin((bits ^ word) | (~trusted & 0xFFFF)).count("1")


@dataclass
class Report:
    context: int
    status: int
    gmsk: int
    channel: int
    tag: int
    fft_bin: int
    hypothesis: int
    peak: int
    noise: int
    end_frame: int


class Context:

    def __init__(self, index):
        self.index = index
        self.busy = False

    def allocate(self, acq, frame, payload_bits):
        self.busy = True
        self.tracking = False
        self.ended = False
        self.queued = False
        self.age = 0
        self.status = DECODED
        self.channel = acq["channel"]
        self.tag = acq["tag"] & 0xFFFFFFFF
        self.fft_bin = acq["bin"] & 0x1FF
        self.hypothesis = acq["hypothesis"] & 0x1F
        self.peak = acq["peak"] & 0xFFFF
        self.noise = acq["noise"] & 0xFFFF
        self.end_frame = frame & 0xFFFFFFFF
        self.payload_bits = payload_bits
        self.frequency = burst_frequency(self.channel, self.fft_bin)

        self.count = 0
        self.accumulator = [[0, 0] for _ in range(4)]
        self.previous = [[0, 0] for _ in range(4)]
        self.psk_bits = [0] * 4
        self.gmsk_bits = [0] * 4
        self.psk_trusted = [0xFFFF] * 4
        self.gmsk_trusted = [0] * 4
        self.symbol_shift = 0
        self.soft_shift = SOFT_SHIFT
        self.state = SEARCH
        self.gmsk = 0
        self.first_phase = 0
        self.run = 0
        self.phase = 0
        self.symbols = 0
        self.soft0 = 0

    def report(self):
        return Report(self.index, self.status, self.gmsk, self.channel, self.tag, self.fft_bin,
                      self.hypothesis, self.peak, self.noise, self.end_frame)


class Demodulator:
    """Frame-stepped model of the demodulator and its Viterbi decoder.

    Reports are taken to be accepted at once unless auto_accept is cleared,
    in which case accept() frees the oldest report's context.
    """

    def __init__(self, payload_bits=32, sync_timeout=0xC0, rate_step=0x10, auto_accept=True):
        self.payload_bits = payload_bits
        self.sync_timeout = sync_timeout
        self.rate_step = rate_step
        self.auto_accept = auto_accept
        self.contexts = [Context(i) for i in range(CONTEXTS)]
        self.decoder = viterbi.Viterbi()
        self.waiting = []

    # reports and channel releases

    def _push(self, events, report):
        events.append(("clear", report.channel))
        events.append(("report", report))
        if self.auto_accept:
            self._free(report)
        else:
            self.waiting.append(report)

    def _free(self, report):
        if report.status in (DECODED, TIMEOUT, INTERRUPTED):
            self.contexts[report.context].busy = False

    def accept(self):
        self._free(self.waiting.pop(0))

    # frame boundary

    def tick(self, frame, acq=None):
        """The channel-0 output of a frame, with the acquisition result if any."""
        events = []
        discard = None
        start = None
        if acq is not None:
            discard, start = self._classify(acq, frame)

        for context in self.contexts:
            if context.busy and context.ended and not context.queued:
                context.age += 1
                if context.age == 1:
                    context.queued = True
                    self._push(events, context.report())
        for context in self.contexts:
            if context.busy and not context.ended:
                context.tracking = True

        if start is not None:
            start.allocate(acq, frame, payload_length(self.payload_bits))
        if discard is not None:
            self._push(events, discard)
        return events

    def _classify(self, acq, frame):
        def discard(status):
            return Report(0, status, 0, acq["channel"], acq["tag"] & 0xFFFFFFFF, acq["bin"] & 0x1FF,
                          acq["hypothesis"] & 0x1F, acq["peak"] & 0xFFFF, acq["noise"] & 0xFFFF,
                          frame & 0xFFFFFFFF)

        if acq.get("reject"):
            return discard(REJECTED), None
        frequency = burst_frequency(acq["channel"], acq["bin"])
        for context in self.contexts:
            if context.busy and frequency_distance(frequency, context.frequency) <= DUPLICATE_SPAN:
                return discard(DUPLICATE), None
        for context in self.contexts:
            if not context.busy:
                return None, context
        return discard(NO_CONTEXT), None

    # one channel output

    def sample(self, frame, channel, real, imag):
        events = []
        for context in self.contexts:
            if context.busy and context.tracking and not context.ended and context.channel == channel:
                self._track(context, frame, real, imag, events)
        return events

    def frame(self, frame, real, imag, acq=None):
        """A whole frame: the tick, then channels 0 to 63."""
        events = self.tick(frame, acq)
        for channel in range(CHANNELS):
            events += self.sample(frame, channel, int(real[channel]), int(imag[channel]))
        return events

    def chan_break(self):
        events = []
        for context in self.contexts:
            if context.busy and context.ended and not context.queued:
                context.queued = True
                self._push(events, context.report())
        for context in self.contexts:
            if context.busy and not context.ended:
                context.ended = True
                context.queued = True
                context.status = INTERRUPTED
                self._push(events, context.report())
        return events

    # tracking

    def _track(self, context, frame, real, imag, events):
        offset = (frame - context.tag) & 0x1FFFF
        context.end_frame = frame & 0xFFFFFFFF
        phase = nco_phase(offset, context.fft_bin, context.hypothesis, self.rate_step)
        x, y = derotate(real, imag, phase)
        timing = offset & 3
        count = context.count
        context.count = min(count + 1, SAMPLE_COUNT_MAX)

        for accumulator in context.accumulator:
            accumulator[0] = signed(accumulator[0] + x, ACCUMULATOR_BITS)
            accumulator[1] = signed(accumulator[1] + y, ACCUMULATOR_BITS)
        symbol_real, symbol_imag = context.accumulator[timing]
        context.accumulator[timing] = [0, 0]
        if count < 3:
            return
        if count == 3:
            context.symbol_shift, context.soft_shift = level_shift(symbol_real, symbol_imag)
        symbol = (clamp(symbol_real >> context.symbol_shift, SYMBOL_LIMIT),
                  clamp(symbol_imag >> context.symbol_shift, SYMBOL_LIMIT))
        previous = context.previous[timing]
        context.previous[timing] = list(symbol)
        if count < 7:
            return

        product_real = symbol[0] * previous[0] + symbol[1] * previous[1]
        product_imag = symbol[1] * previous[0] - symbol[0] * previous[1]
        psk_trusted = 1 if abs(product_real) > abs(product_imag) else 0
        gmsk_trusted = 1 if 4 * abs(product_imag) > abs(product_real) else 0
        psk_bit = 1 if product_real < 0 else 0
        gmsk_bit = 1 if product_imag > 0 else 0
        context.psk_bits[timing] = ((context.psk_bits[timing] << 1) | psk_bit) & 0xFFFF
        context.gmsk_bits[timing] = ((context.gmsk_bits[timing] << 1) | gmsk_bit) & 0xFFFF
        context.psk_trusted[timing] = ((context.psk_trusted[timing] << 1) | psk_trusted) & 0xFFFF
        context.gmsk_trusted[timing] = ((context.gmsk_trusted[timing] << 1) | gmsk_trusted) & 0xFFFF
        psk_match = mismatches(context.psk_bits[timing], context.psk_trusted[timing], SYNC_WORD) <= 1
        gmsk_match = mismatches(context.gmsk_bits[timing], context.gmsk_trusted[timing], SYNC_WORD) <= 1

        if context.state == SEARCH:
            if psk_match or gmsk_match:
                context.state = CONFIRM
                context.gmsk = 0 if psk_match else 1
                context.first_phase = timing
                context.run = 1
            elif count + 1 >= 4 * timeout_symbols(self.sync_timeout):
                self._end(context, TIMEOUT, events)
        elif context.state == CONFIRM:
            match = gmsk_match if context.gmsk else psk_match
            if match:
                context.run += 1
            if not match or context.run == 3:
                context.phase = (context.first_phase + (1 if context.run == 3 else 0)) & 3
                context.state = DATA
        elif timing == context.phase:
            value = product_imag if context.gmsk else -product_real
            soft = soft_value(value, context.soft_shift)
            index = context.symbols >> 1
            if context.symbols & 1:
                self.decoder.step(context.index, index, context.soft0, soft)
            else:
                context.soft0 = soft
            context.symbols += 1
            if context.symbols == 2 * (context.payload_bits + viterbi.TAIL_BITS):
                payload = self.decoder.traceback(context.index, index + 1, context.payload_bits)
                events.append(("payload", context.index, payload))
                self._end(context, DECODED, events)

    def _end(self, context, status, events):
        context.status = status
        context.ended = True
        context.age = 0
