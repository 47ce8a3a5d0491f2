MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# record types
BURST = 1
REGISTER = 2
DUMP = 3
LANE = 4
COMMAND = 5

# opcodes
WRITE = 0x01
READ = 0x02
CAPTURE = 0x03
DUMP_OP = 0x04
RELEASE = 0x05

# command record status
UNKNOWN = 1
REFUSED = 2
CAPTURED = 3

# registers
ID = 0x00
CONTROL = 0x01
THRESHOLD = 0x02
PAYLOAD_BITS = 0x03
RATE_STEP = 0x04
SYNC_TIMEOUT = 0x05
STATUS = 0x08
TIME_FRAME = 0x09
GRID_CYCLES_LAST = 0x0A
GRID_CYCLES_MAX = 0x0B
DROPPED_TRIGGERS = 0x0C
LANE_ERRORS = 0x10

ID_VALUE = 0x42525801
PAYLOAD_MAX_BITS = 56

WRITABLE = {
    CONTROL: (0x1, 0),
    THRESHOLD: (0xFFFFFF, 0x4000),
    PAYLOAD_BITS: (0x3F, 32),
    RATE_STEP: (0xFFFF, 0x10),
    SYNC_TIMEOUT: (0xFF, 0xC0),
}


def header(kind, status, length, low):
    return (kind << 60) | (status << 56) | (length << 48) | (low & ((1 << 48) - 1))


def payload_length(value):
    """Payload bits in use for a PAYLOAD_BITS value."""
    value &= 0x3F
    return value if 8 <= value <= PAYLOAD_MAX_BITS else PAYLOAD_MAX_BITS


def payload_mask(bits):
    return ((1 << bits) - 1) << (PAYLOAD_MAX_BITS - bits)


def burst_report(context, status, gmsk, channel, fft_bin, hypothesis, tag, end_frame,
                 peak, noise, payload=0, payload_bits=0):
    """The four words of a burst report.

    payload is the payload buffer of the context, first bit in bit 55, and
    payload_bits the length taken at its write (0 if it was not written).
    """
    low = ((context & 3) << 46) | ((gmsk & 1) << 45) | ((channel & 0x3F) << 39)
    low |= ((fft_bin & 0x1FF) << 30) | ((hypothesis & 0x1F) << 25) | ((payload_bits & 0x3F) << 19)
    kept = payload & payload_mask(payload_bits) if payload_bits else 0
    return [
        header(BURST, status, 4, low),
        ((tag & MASK32) << 32) | (end_frame & MASK32),
        ((peak & 0xFFFF) << 48) | ((noise & 0xFFFF) << 32),
        kept << 8,
    ]


def register_record(address, value):
    return [header(REGISTER, 0, 1, ((address & 0xFF) << 40) | (value & MASK32))]


def dump_record(snapshot, first, start_count, entries):
    count = len(entries)
    length = 1 + (count + 1) // 2
    words = [header(DUMP, 0, length, ((snapshot & 1) << 47) | ((first & 0x1FF) << 32) | (start_count & MASK32))]
    for n in range(0, count, 2):
        high = entries[n] & MASK32
        low = entries[n + 1] & MASK32 if n + 1 < count else 0
        words.append((high << 32) | low)
    return words


def lane_event_record(code, lanes, in_reset, time_frame):
    low = ((lanes & 0xF) << 44) | ((in_reset & 0xF) << 40) | (time_frame & MASK32)
    return [header(LANE, code, 1, low)]


def command_record(status, opcode, value):
    return [header(COMMAND, status, 1, ((opcode & 0xFF) << 40) | (value & MASK32))]


def capture_record(snapshot, aligned_groups):
    return command_record(CAPTURED, CAPTURE, ((snapshot & 1) << 31) | (aligned_groups & 0x7FFFFFFF))


def split_records(words):
    """Splits a list of (data, last) message words into records, checking lengths."""
    records = []
    current = []
    for data, last in words:
        current.append(data)
        length = (current[0] >> 48) & 0xFF
        if last != (len(current) == length):
            raise ValueError('msg_last at word %d of a record of %d' % (len(current), length))
        if last:
            records.append(current)
            current = []
    if current:
        raise ValueError('record without msg_last')
    return records


def record_group(record):
    """Group within which records keep their order: burst, lane or command."""
    kind = record[0] >> 60
    if kind == BURST:
        return 'burst'
    if kind == LANE:
        return 'lane'
    if kind in (REGISTER, DUMP, COMMAND):
        return 'command'
    raise ValueError('unknown record type %d' % kind)


def by_group(records):
    groups = {'burst': [], 'lane': [], 'command': []}
    for record in records:
        groups[record_group(record)].append(record)
    return groups


class Registers:

    def __init__(self):
        self.values = {address: reset for address, (mask, reset) in WRITABLE.items()}
        self.lane_error_clear = set()

    def write(self, address, data):
        if address in WRITABLE:
            mask = WRITABLE[address][0]
            self.values[address] = data & mask
        elif LANE_ERRORS <= address < LANE_ERRORS + 4:
            self.lane_error_clear.add(address - LANE_ERRORS)

    def read(self, address, status=None):
        """status supplies the read-only values by register address."""
        if address == ID:
            return ID_VALUE
        if address in self.values:
            return self.values[address]
        if status and address in status:
            return status[address] & MASK32
        return 0

    @property
    def detect_enable(self):
        return self.values[CONTROL] & 1

    @property
    def threshold(self):
        return self.values[THRESHOLD]

    @property
    def payload_bits(self):
        return payload_length(self.values[PAYLOAD_BITS])

    @property
    def rate_step(self):
        return self.values[RATE_STEP]

    @property
    def sync_timeout(self):
        return self.values[SYNC_TIMEOUT]


def status_value(aligned, sync_n, lanes_in_reset, snap_states, contexts_busy):
    value = (aligned & 1) | ((sync_n & 1) << 1) | ((lanes_in_reset & 0xF) << 4)
    value |= ((snap_states[0] & 3) << 8) | ((snap_states[1] & 3) << 10)
    value |= (contexts_busy & 0xF) << 12
    return value


def packets(words):
    """Splits command words into packets (lists of one or two words)."""
    out = []
    n = 0
    while n < len(words):
        opcode = (words[n] >> 24) & 0xFF
        size = 2 if opcode == WRITE else 1
        out.append(words[n:n + size])
        n += size
    return out


class Ctrl:
    """Command-caused records of a packet sequence.

    The energy detector model supplies snapshot states, wideband starts,
    releases and dump contents.  Each call of execute() handles one packet
    and returns its records, in command order.
    """

    def __init__(self, detector=None):
        self.registers = Registers()
        self.detector = detector

    def execute(self, packet, status=None, aligned=True):
        word = packet[0] & MASK32
        opcode = word >> 24
        if opcode == WRITE:
            if len(packet) < 2:
                raise ValueError('WRITE without data word')
            self.registers.write(word & 0xFF, packet[1])
            if self.detector is not None:
                self.detector.threshold = self.registers.threshold
                self.detector.enable = bool(self.registers.detect_enable)
            return []
        if opcode == READ:
            address = word & 0xFF
            return [register_record(address, self.registers.read(address, status))]
        if opcode == CAPTURE:
            snapshot = word & 1
            if self.detector.wideband_start(snapshot, aligned):
                return []
            return [command_record(REFUSED, opcode, word)]
        if opcode == DUMP_OP:
            snapshot = (word >> 20) & 1
            first = word & 0x1FF
            count = ((word >> 9) & 0xFF) + 1
            unit = self.detector
            if unit.state(snapshot) == 1 or unit.wideband_busy(snapshot):
                return [command_record(REFUSED, opcode, word)]
            entries = unit.dump(snapshot, first, count)
            return [dump_record(snapshot, first, unit.snapshots[snapshot].tag, entries)]
        if opcode == RELEASE:
            snapshot = word & 1
            unit = self.detector
            if unit.state(snapshot) == 3 and not unit.wideband_busy(snapshot):
                unit.release(snapshot)
                return []
            return [command_record(REFUSED, opcode, word)]
        return [command_record(UNKNOWN, opcode, word)]

    def capture_finished(self, snapshot, complete):
        """Record of a wideband capture that completed or was abandoned."""
        if complete:
            return capture_record(snapshot, self.detector.snapshots[snapshot].tag)
        return command_record(REFUSED, CAPTURE, (CAPTURE << 24) | (snapshot & 1))
