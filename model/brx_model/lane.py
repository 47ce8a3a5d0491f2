from dataclasses import dataclass, field

# character kinds, as held in the elastic buffer
KIND_DATA = 0
KIND_K28_5 = 1
KIND_K28_0 = 2
KIND_K28_3 = 3
KIND_K28_4 = 4
KIND_K28_7 = 5
KIND_CONTROL = 6
KIND_ERROR = 7

MULTIFRAME_CHARS = 32
ALIGNMENT_MULTIFRAMES = 4
FRAME_CHARS = 512
SYNC_K28_5 = 4
HOLD_WINDOW = 10
BUFFER_ENTRIES = 16
LINK_CREDITS = 2
COUNT_BITS = 41
COUNT_MASK = (1 << COUNT_BITS) - 1
ERROR_MAX = 0xFFFF

EVENT_ALIGNED = 1
EVENT_LOST = 2
EVENT_ALL_RESET = 3
EVENT_UNALIGNED = 4

STATE_SYNC = 0
STATE_ALIGNMENT = 1
STATE_ALIGNED = 2

# 5b/6b and 3b/4b sub-blocks in their RD- form, abcdei and fghj, first bit first
SIX = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
FOUR = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_ALTERNATE_7 = "0111"
SIX_K28 = "001111"
K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

K28_0 = 0x1C
K28_3 = 0x7C
K28_4 = 0x9C
K28_5 = 0xBC
K28_7 = 0xFC


def complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def block_disparity(bits, rd):
    ones = bits.count("1")
    zeros = len(bits) - ones
    if ones > zeros:
        return 1
    if ones < zeros:
        return -1
    if bits in ("000111", "0011"):
        return 1
    if bits in ("111000", "1100"):
        return -1
    return rd


def block_for(bits, rd):
    # a sub-block is sent as is with RD- and complemented with RD+ when it is
    # unbalanced or one of the two balanced forms that set the disparity
    if rd < 0:
        return bits
    if bits.count("1") != len(bits) // 2 or bits in ("111000", "1100"):
        return complement(bits)
    return bits


def bits_to_code(bits):
    return sum(1 << index for index, bit in enumerate(bits) if bit == "1")


def code_to_bits(code):
    return "".join("1" if (code >> index) & 1 else "0" for index in range(10))


def encode(octet, control, rd):
    """Return (code, rd) for one character sent with running disparity rd (-1 or 1)."""
    low = octet & 0x1F
    high = octet >> 5

    if control:
        if octet not in K_CODES:
            raise ValueError(f"no control character 0x{octet:02X}")
        six = SIX_K28 if low == 28 else SIX[low]
        four = FOUR_ALTERNATE_7 if high == 7 else FOUR[high]
        bits = six + block_for(four, block_disparity(six, -1))
        if rd > 0:
            bits = complement(bits)
        code = bits_to_code(bits)
        return code, block_disparity(bits[6:], block_disparity(bits[:6], rd))

    six = block_for(SIX[low], rd)
    middle = block_disparity(six, rd)
    alternate = high == 7 and (
        (middle < 0 and low in (17, 18, 20)) or (middle > 0 and low in (11, 13, 14)))
    four = block_for(FOUR_ALTERNATE_7 if alternate else FOUR[high], middle)
    bits = six + four
    return bits_to_code(bits), block_disparity(four, middle)


def _decode_tables():
    tables = {-1: {}, 1: {}}
    for rd in (-1, 1):
        for octet in range(256):
            code, _ = encode(octet, False, rd)
            tables[rd][code] = (octet, False)
        for octet in K_CODES:
            code, _ = encode(octet, True, rd)
            tables[rd][code] = (octet, True)
    return tables


DECODE = _decode_tables()


@dataclass
class Decoded:
    octet: int
    control: bool
    code_error: bool
    disparity_error: bool
    rd: int


def decode(code, rd):
    """Decode one 10-bit code group against running disparity rd."""
    bits = code_to_bits(code)
    next_rd = block_disparity(bits[6:], block_disparity(bits[:6], rd))
    if code in DECODE[rd]:
        octet, control = DECODE[rd][code]
        return Decoded(octet, control, False, False, next_rd)
    if code in DECODE[-rd]:
        octet, control = DECODE[-rd][code]
        return Decoded(octet, control, False, True, next_rd)
    return Decoded(0, False, True, False, next_rd)


class LaneReceiver:
    """Decoder and restoration of one lane, after its reset."""

    def __init__(self):
        self.rd = -1
        self.last_octet = 0

    def receive(self, code):
        result = decode(code, self.rd)
        self.rd = result.rd
        if result.code_error or result.disparity_error:
            return KIND_ERROR, self.last_octet
        if not result.control:
            self.last_octet = result.octet
            return KIND_DATA, result.octet
        kind = {K28_5: KIND_K28_5, K28_0: KIND_K28_0, K28_4: KIND_K28_4,
                K28_3: KIND_K28_3, K28_7: KIND_K28_7}.get(result.octet, KIND_CONTROL)
        if kind in (KIND_K28_3, KIND_K28_7):
            return kind, self.last_octet
        return kind, result.octet


@dataclass
class Group:
    data: int
    frame_start: bool
    multiframe_start: bool
    count: int
    aligned_groups: int


@dataclass
class Event:
    code: int
    lanes: int
    time_frame: int


class Deskew:
    """Cycle model of the deskew unit, fed with the lane send registers.

    Each lane's character and in_reset are captured in a register, the
    character goes through a queue of LINK_CREDITS entries that an empty
    queue bypasses, and the pops leave through a register.
    """

    def __init__(self):
        self.link = [(False, KIND_DATA, 0)] * 4
        self.link_reset = [True] * 4
        self.queue = [[] for _ in range(4)]
        self.pop = [False] * 4
        self.state = STATE_SYNC
        self.sync_n = 0
        self.k28_5_count = [0] * 4
        self.code_group_sync = [False] * 4
        self.started = [False] * 4
        self.position = [0] * 4
        self.window_open = False
        self.window_count = [0] * 4
        self.aligned_position = 0
        self.data_phase = False
        self.stream_aligned = False
        self.counts = [0] * 4
        self.lane_aligned = [False] * 4
        self.time_started = False
        self.time_count = 0
        self.aligned_group_count = 0
        self.error_count = [0] * 4
        self.all_reset = True
        self.event_pending_all_reset = False
        self.groups = []
        self.events = []

    def time_frame(self):
        return self.time_count >> 9

    def reference(self, in_reset):
        for lane in range(4):
            if self.lane_aligned[lane] and not in_reset[lane]:
                return lane
        return None

    def cycle(self, heads, lane_in_reset, error_clear=(False,) * 4):
        """One core_clk cycle. heads[i] is (valid, kind, data) as sent by lane i.

        Returns the pop register after the cycle, which the lanes see in the next one.
        """
        # the unit works on its link registers, one cycle behind the lanes
        in_reset = self.link_reset
        fronts = [(True,) + self.queue[i][0] if self.queue[i] else self.link[i] for i in range(4)]
        valid = [fronts[i][0] and not in_reset[i] for i in range(4)]
        kind = [fronts[i][1] for i in range(4)]
        data = [fronts[i][2] for i in range(4)]
        any_reset = any(in_reset)
        pop = [False] * 4
        increment = [False] * 4
        event = None
        next_state = self.state
        next_sync_n = self.sync_n
        align = False
        first_data = False
        group = None

        if self.state == STATE_SYNC:
            pop = valid[:]
            for lane in range(4):
                increment[lane] = pop[lane] and kind[lane] == KIND_ERROR
            if not any_reset and all(count == SYNC_K28_5 for count in self.k28_5_count):
                next_state = STATE_ALIGNMENT
                next_sync_n = 1

        elif self.state == STATE_ALIGNMENT:
            marker = [valid[i] and kind[i] == KIND_K28_3 and self.started[i]
                      and self.position[i] % MULTIFRAME_CHARS == MULTIFRAME_CHARS - 1
                      for i in range(4)]
            window = self.window_open or any(marker)
            align = all(marker)
            late = [valid[i] and not marker[i] and self.window_count[i] >= HOLD_WINDOW
                    for i in range(4)]
            timeout = window and not align and any(late)
            if align:
                pop = [True] * 4
            elif timeout:
                pop = marker[:]
            else:
                pop = [valid[i] and not marker[i] for i in range(4)]
            keep = window and not align and not timeout
            ended = [False] * 4
            for lane in range(4):
                increment[lane] = pop[lane] and kind[lane] == KIND_ERROR
                self.window_count[lane] = self.window_count[lane] + pop[lane] if keep else 0
                if pop[lane] and not align:
                    if self.started[lane]:
                        ended[lane] = self.position[lane] == ALIGNMENT_MULTIFRAMES * MULTIFRAME_CHARS - 1
                        self.position[lane] += 1
                    elif kind[lane] == KIND_K28_0:
                        self.started[lane] = True
                        self.position[lane] = 1
            self.window_open = keep
            if any_reset:
                next_state = STATE_SYNC
                next_sync_n = 0
            elif align:
                next_state = STATE_ALIGNED
                event = (EVENT_ALIGNED, 0xF)
            elif any(ended):
                next_state = STATE_SYNC
                next_sync_n = 0
                event = (EVENT_UNALIGNED, sum(1 << i for i in range(4) if not marker[i]))

        else:
            group_pop = all(valid)
            if any_reset:
                next_state = STATE_SYNC
                next_sync_n = 0
                event = (EVENT_LOST, sum(1 << i for i in range(4) if in_reset[i]))
            elif group_pop:
                pop = [True] * 4
                start = self.aligned_position == 0
                end = self.aligned_position == MULTIFRAME_CHARS - 1
                any_k28_0 = any(k == KIND_K28_0 for k in kind)
                data_group = self.data_phase or (start and not any_k28_0)
                out_of_step = [k == KIND_K28_3 and not end for k in kind]
                for lane in range(4):
                    misplaced = kind[lane] in (KIND_K28_5, KIND_K28_0, KIND_K28_4, KIND_CONTROL) or (
                        kind[lane] == KIND_K28_7 and end)
                    increment[lane] = kind[lane] == KIND_ERROR or out_of_step[lane] or (
                        data_group and misplaced)
                if any(out_of_step):
                    next_state = STATE_SYNC
                    next_sync_n = 0
                    event = (EVENT_LOST, sum(1 << i for i in range(4) if out_of_step[i]))
                else:
                    self.aligned_position = (self.aligned_position + 1) % MULTIFRAME_CHARS
                    if data_group:
                        first_data = not self.time_started
                        word = (data[0] << 24) | (data[1] << 16) | (data[2] << 8) | data[3]
                        group = Group(word, self.counts[0] % FRAME_CHARS == 0, start,
                                      self.counts[0], self.aligned_group_count)
                        self.aligned_group_count = (self.aligned_group_count + 1) & 0xFFFFFFFF
                        self.data_phase = True

        # code group synchronization
        counted = [self.code_group_sync[i] and increment[i] for i in range(4)]
        for lane in range(4):
            if in_reset[lane]:
                self.code_group_sync[lane] = False
            elif self.state == STATE_SYNC and self.k28_5_count[lane] == SYNC_K28_5:
                self.code_group_sync[lane] = True
        for lane in range(4):
            if in_reset[lane] or self.state != STATE_SYNC:
                self.k28_5_count[lane] = 0
            elif pop[lane]:
                if kind[lane] == KIND_K28_5:
                    self.k28_5_count[lane] = min(self.k28_5_count[lane] + 1, SYNC_K28_5)
                else:
                    self.k28_5_count[lane] = 0

        # time base
        reference = self.reference(in_reset)
        base = self.counts[reference] if reference is not None else self.time_count
        for lane in range(4):
            if align:
                self.counts[lane] = (base + 1) & COUNT_MASK if self.time_started else 0
            elif self.time_started or first_data:
                self.counts[lane] = (self.counts[lane] + pop[lane]) & COUNT_MASK
        if reference is not None:
            self.time_count = base
        if first_data:
            self.time_started = True
        for lane in range(4):
            if in_reset[lane]:
                self.lane_aligned[lane] = False
            elif align:
                self.lane_aligned[lane] = True

        # state and stream
        if next_state != STATE_ALIGNMENT:
            self.started = [False] * 4
            self.position = [0] * 4
            self.window_open = False
            self.window_count = [0] * 4
        if align:
            self.aligned_position = 0
            self.data_phase = False
            self.aligned_group_count = 0
            self.stream_aligned = True
        if next_state == STATE_SYNC:
            self.stream_aligned = False
        self.state = next_state
        self.sync_n = next_sync_n

        # error counters
        for lane in range(4):
            if error_clear[lane]:
                self.error_count[lane] = 0
            elif counted[lane]:
                self.error_count[lane] = min(self.error_count[lane] + 1, ERROR_MAX)

        # events, a second one in the same cycle waits one cycle
        all_reset = all(in_reset)
        rising = all_reset and not self.all_reset
        self.all_reset = all_reset
        frame = self.time_frame()
        if event is not None:
            self.events.append(Event(event[0], event[1], frame))
            self.event_pending_all_reset |= rising
        elif rising or self.event_pending_all_reset:
            self.events.append(Event(EVENT_ALL_RESET, 0xF, frame))
            self.event_pending_all_reset = False

        if group is not None:
            self.groups.append(group)

        # lane queues and link registers
        for lane in range(4):
            bypass = pop[lane] and not self.queue[lane]
            if in_reset[lane]:
                self.queue[lane] = []
                continue
            if pop[lane] and self.queue[lane]:
                self.queue[lane].pop(0)
            if self.link[lane][0] and not bypass:
                self.queue[lane].append(self.link[lane][1:])
            if len(self.queue[lane]) > LINK_CREDITS:
                raise RuntimeError(f"lane {lane} queue overrun")
        self.link = [tuple(head) for head in heads]
        self.link_reset = list(lane_in_reset)
        self.pop = pop
        return pop


class LaneFront:
    """Read side of one lane: elastic buffer, send register and link credits, in characters."""

    def __init__(self):
        self.receiver = LaneReceiver()
        self.buffer = []
        self.sent = None
        self.credits = LINK_CREDITS
        self.pop_taken = False
        self.overflow = False

    def write(self, code):
        kind, octet = self.receiver.receive(code)
        if len(self.buffer) >= BUFFER_ENTRIES:
            self.overflow = True
            return
        if self.overflow:
            kind, octet = KIND_ERROR, self.receiver.last_octet
            self.overflow = False
        self.buffer.append((kind, octet))

    def heads(self):
        if self.sent is None:
            return (False, KIND_DATA, 0)
        return (True,) + self.sent

    def after_cycle(self, pop, clear=False):
        if clear:
            self.sent = None
            self.credits = LINK_CREDITS
            self.pop_taken = False
            return
        send = bool(self.buffer) and (self.credits > 0 or self.pop_taken)
        self.credits += self.pop_taken - send
        self.pop_taken = pop
        self.sent = self.buffer.pop(0) if send else None


class LinkModel:
    """Lane fronts and deskew at three core cycles a character.

    Each lane's code group arrives skew characters after it was sent. The
    exact cycle of a pop depends on clock phases the model does not follow,
    so the model is exact for the group stream, the counts and the events,
    not for the cycle at which they appear.
    """

    CORE_CYCLES_PER_CHAR = 3
    PIPELINE_CHARS = 2

    def __init__(self, skews=(0, 0, 0, 0)):
        self.skews = list(skews)
        self.lanes = [LaneFront() for _ in range(4)]
        self.deskew = Deskew()
        self.in_reset = [False] * 4
        self.pending = [[] for _ in range(4)]

    def set_lane_reset(self, lane, active):
        self.in_reset[lane] = active
        if active:
            self.lanes[lane] = LaneFront()
            self.pending[lane] = []

    def step(self, codes):
        """One character time. codes[i] is the code group sent on lane i, or None."""
        for lane in range(4):
            if not self.in_reset[lane] and codes[lane] is not None:
                self.pending[lane].append(codes[lane])
            delay = self.skews[lane] + self.PIPELINE_CHARS
            while len(self.pending[lane]) > delay:
                self.lanes[lane].write(self.pending[lane].pop(0))
        for _ in range(self.CORE_CYCLES_PER_CHAR):
            pops = self.deskew.pop
            heads = [lane.heads() for lane in self.lanes]
            self.deskew.cycle(heads, self.in_reset)
            for lane in range(4):
                self.lanes[lane].after_cycle(pops[lane], self.in_reset[lane])
        return self.deskew.sync_n


def ilas_character(index):
    """Character of the initial alignment sequence at position index (0 to 127)."""
    position = index % MULTIFRAME_CHARS
    if position == 0:
        return K28_0, True
    if position == MULTIFRAME_CHARS - 1:
        return K28_3, True
    if index == MULTIFRAME_CHARS + 1:
        return K28_4, True
    return index & 0xFF, False


@dataclass
class Transmitter:
    """Subclass 0 transmitter of one link with L=4, F=1, K=32, scrambling off."""

    sample_octets: object
    index: int = 0
    alignment_start: int = None
    data_start: int = None
    sync_seen: int = 0
    rd: list = field(default_factory=lambda: [-1] * 4)
    previous: list = field(default_factory=lambda: [None] * 4)

    def characters(self, index):
        """(octet, control) of every lane for character index, without encoding."""
        if self.alignment_start is None or index < self.alignment_start:
            return [(K28_5, True)] * 4
        if index < self.data_start:
            return [ilas_character(index - self.alignment_start)] * 4
        return [(octet, False) for octet in self.sample_octets(index)]

    def step(self, sync_n):
        """Send character self.index with sync_n as seen now. Returns four codes."""
        if not sync_n:
            self.alignment_start = None
            self.data_start = None
        elif self.alignment_start is None:
            start = -(-(self.index + 1) // MULTIFRAME_CHARS) * MULTIFRAME_CHARS
            self.alignment_start = start
            self.data_start = start + ALIGNMENT_MULTIFRAMES * MULTIFRAME_CHARS
        characters = self.characters(self.index)
        codes = []
        for lane in range(4):
            octet, control = characters[lane]
            sent_octet, sent_control = octet, control
            in_data = self.data_start is not None and self.index >= self.data_start
            if in_data and self.index > self.data_start and self.previous[lane] == octet:
                end = self.index % MULTIFRAME_CHARS == MULTIFRAME_CHARS - 1
                sent_octet, sent_control = (K28_3 if end else K28_7), True
            self.previous[lane] = octet if in_data else None
            code, self.rd[lane] = encode(sent_octet, sent_control, self.rd[lane])
            codes.append(code)
        self.index += 1
        return codes


def sample_octets(index):
    """Default test pattern: octets that repeat often, so that both replacements occur."""
    value = (index >> 1) * 2654435761 & 0xFFFFFFFF
    return [(value >> 24) & 0xFF, (value >> 12) & 0xF0, (value >> 8) & 0xFF, value & 0xF0]
