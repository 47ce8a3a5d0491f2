from dataclasses import dataclass, field

import numpy as np

from . import acq, chan, ctrl, demod, edet, lane

FRAME_GROUPS = 512
MULTIFRAME_CHARS = 32
ALIGNMENT_CHARS = 128
ACQ_RESULT_FRAMES = 48
ACQ_PIPES = 2
CORE_CYCLES_PER_CHAR = 3

# characters from the last group of a frame to its channel-0 output at the port
STEP_DELAY = 324

# the transmitter sees sync_n high within this window of characters after a
# release, whatever the skew, because every lane carries K28.5 by then
SYNC_LATENCY = (5, 24)

# margin in characters that keeps an action clear of the frame step or link
# change next to it, so that its outcome does not depend on clock phases
GUARD = 48

# count of the first group that the channelizer takes after a core reset
FIRST_FRAME_COUNT = 512

# characters of record silence the testbench waits for at the end of a run
QUIET_CHARS = 2500
DRAIN_FRAMES = 120
CLEAR_CHARS = 160

LANE_RESET = 1
LANE_RELEASE = 2
CORE_RESET = 3
CORE_RELEASE = 4
CODE_ERROR = 5
DISPARITY_ERROR = 6
MARKER_DAMAGE = 7
END = 8
MESSAGE_HOLD = 9

MASK64 = (1 << 64) - 1

# order of happenings that fall on one data index
ORDER = {'core_reset': 0, 'lane_error': 1, 'lane_event': 2, 'stop': 3, 'break': 4,
         'core_release': 5, 'frame': 6, 'wideband_end': 7}


@dataclass
class Stimulus:
    words: np.ndarray
    events: list
    commands: list
    skews: tuple = (0, 0, 0, 0)
    stall_mode: int = 0


@dataclass
class Record:
    group: str
    words: list
    position: int
    masks: list = None
    wideband: bool = False

    def __post_init__(self):
        if self.masks is None:
            self.masks = [MASK64] * len(self.words)


@dataclass
class Segment:
    start: int
    stop: int
    base: int
    closed_by: str = None


@dataclass
class Grid:
    snapshot: int
    due: int
    result: dict
    end_position: float


@dataclass
class Outcome:
    records: list = field(default_factory=list)
    warnings: list = field(default_factory=list)
    log: list = field(default_factory=list)

    def group(self, name):
        return [record for record in self.records if record.group == name]


def octet(word, lane_index):
    return (int(word) >> (24 - 8 * lane_index)) & 0xFF


def replace_octet(word, lane_index, value):
    shift = 24 - 8 * lane_index
    return (int(word) & ~(0xFF << shift) & 0xFFFFFFFF) | (value << shift)


def columns_differ(value, control):
    return lane.encode(value, control, -1)[0] != lane.encode(value, control, 1)[0]


def restart_index(release):
    """Data index of the first data character after a realignment."""
    earliest = release + SYNC_LATENCY[0]
    latest = release + SYNC_LATENCY[1]
    boundary = -(-earliest // MULTIFRAME_CHARS) * MULTIFRAME_CHARS
    certain = latest <= boundary
    return boundary + ALIGNMENT_CHARS, certain


class Receiver:
    """Whole receiver, stepped frame by frame from the ADC words of a run."""

    def __init__(self, stimulus, tail_frames=DRAIN_FRAMES + 8):
        self.stimulus = stimulus
        self.tail_frames = tail_frames
        self.outcome = Outcome()

    def warn(self, text):
        self.outcome.warnings.append(text)

    # link

    def plan_link(self):
        events = sorted(self.stimulus.events, key=lambda event: event[0])
        words = np.asarray(self.stimulus.words, dtype=np.int64).copy()
        self.end = max([event[0] for event in events if event[1] == END] or [len(words)])
        total = self.end + self.tail_frames * FRAME_GROUPS
        if len(words) < total:
            words = np.concatenate((words, np.zeros(total - len(words), dtype=np.int64)))
        self.total = total

        segments = [Segment(0, None, 0)]
        self.lane_resets = []
        asserted = {}
        happenings = [(-1, 'lane_event', (lane.EVENT_ALIGNED, 0xF, 0, 0))]
        in_reset = set()
        core_reset = False
        aligned = True
        armed = set()
        base = 0

        for index, kind, lane_index, value in events:
            if kind == LANE_RESET:
                asserted[lane_index] = index
                if aligned:
                    segments[-1].stop = index
                    segments[-1].closed_by = 'lane'
                    aligned = False
                    in_reset.add(lane_index)
                    lanes = sum(1 << n for n in in_reset)
                    frame = (index - base) >> 9
                    happenings.append((index, 'lane_event', (lane.EVENT_LOST, lanes, lanes, frame)))
                else:
                    in_reset.add(lane_index)
                if len(in_reset) == 4 and not core_reset:
                    frame = (index - base) >> 9
                    happenings.append((index + 0.5, 'lane_event', (lane.EVENT_ALL_RESET, 0xF, 0xF, frame)))
            elif kind == LANE_RELEASE:
                self.lane_resets.append((lane_index, asserted.pop(lane_index, index), index))
                in_reset.discard(lane_index)
                if not in_reset and not core_reset:
                    restart, certain = restart_index(index)
                    if not certain:
                        self.warn(f'release of lane {lane_index} at {index} may realign a multiframe later')
                    self.realign(segments, happenings, restart, base, armed)
                    aligned = True
            elif kind == CORE_RESET:
                if aligned:
                    segments[-1].stop = index
                    segments[-1].closed_by = 'core'
                aligned = False
                core_reset = True
                happenings.append((index, 'core_reset', None))
            elif kind == CORE_RELEASE:
                core_reset = False
                restart, certain = restart_index(index)
                if not certain:
                    self.warn(f'core release at {index} may realign a multiframe later')
                if value != restart:
                    self.warn(f'core release gives restart {value}, the model expects {restart}')
                if (restart - index) < CLEAR_CHARS:
                    self.warn(f'first data {restart - index} characters after the core release')
                happenings.append((index, 'core_release', None))
                base = restart
                if not in_reset:
                    self.realign(segments, happenings, restart, base, armed, first=True)
                    aligned = True
            elif kind in (CODE_ERROR, DISPARITY_ERROR):
                self.inject(words, segments, happenings, index, kind, lane_index)
            elif kind == MARKER_DAMAGE:
                armed.add(lane_index)

        segments[-1].stop = segments[-1].stop if segments[-1].stop is not None else total
        self.segments = segments
        self.words = words
        return happenings

    def realign(self, segments, happenings, restart, base, armed, first=False):
        for lane_index in sorted(armed):
            marker = restart - ALIGNMENT_CHARS + MULTIFRAME_CHARS - 1
            happenings.append((marker, 'lane_error', lane_index))
        armed.clear()
        frame = 0 if first else (restart - 1 - base) >> 9
        happenings.append((restart - 1, 'lane_event', (lane.EVENT_ALIGNED, 0xF, 0, frame)))
        segments.append(Segment(restart, None, base))

    def inject(self, words, segments, happenings, index, kind, lane_index):
        segment = segments[-1]
        if segment.stop is not None or index <= segment.start:
            self.warn(f'error at {index} outside the aligned data')
            return
        original = [octet(word, lane_index) for word in self.stimulus.words[index - 1:index + 64]]
        position = 0
        if kind == DISPARITY_ERROR:
            while True:
                value = original[position + 1]
                repeat = value == original[position]
                control = repeat
                sent = (lane.K28_3 if (index + position) % 32 == 31 else lane.K28_7) if repeat else value
                if columns_differ(sent, control):
                    break
                position += 1
        hit = index + position
        previous = octet(words[hit - 1], lane_index)
        words[hit] = replace_octet(words[hit], lane_index, previous)
        step = hit + 1
        while original[step - index + 1] == original[step - index]:
            words[step] = replace_octet(words[step], lane_index, previous)
            step += 1
        happenings.append((hit, 'lane_error', lane_index))

    # models

    def reset_models(self):
        self.registers = ctrl.Registers()
        self.channelizer = chan.Channelizer()
        self.detector = edet.EnergyDetector(self.registers.threshold, bool(self.registers.detect_enable))
        self.demodulator = demod.Demodulator(self.registers.values[ctrl.PAYLOAD_BITS],
                                             self.registers.sync_timeout, self.registers.rate_step)
        self.grid = None
        self.ticks = 0
        self.grid_ends = []
        self.payload = [None] * demod.CONTEXTS
        self.lane_errors = [0] * 4
        self.wideband = {}
        self.time_started = False
        self.in_reset = False
        self.report_ticks = []

    def emit(self, position, group, words, masks=None, wideband=False):
        self.outcome.records.append(Record(group, [int(word) for word in words], position, masks, wideband))

    # the run

    def run(self):
        happenings = self.plan_link()
        self.reset_models()
        self.time_started = True

        for segment in self.segments:
            happenings += self.frame_happenings(segment)
        self.steps = sorted(item[0] for item in happenings if item[1] == 'frame')
        happenings.sort(key=lambda item: (item[0], ORDER[item[1]]))

        commands = list(self.stimulus.commands)
        self.command_index = 0
        self.command_position = -1
        self.queue = list(happenings)
        while self.queue:
            position, kind, payload = self.queue.pop(0)
            self.run_commands(commands, position)
            getattr(self, 'on_' + kind)(position, payload)
        self.run_commands(commands, self.total)
        self.finish()
        return self.outcome

    def schedule(self, position, kind, payload):
        self.queue.append((position, kind, payload))
        self.queue.sort(key=lambda item: (item[0], ORDER[item[1]]))

    def frame_happenings(self, segment):
        out = []
        first = segment.start + ((segment.base - segment.start) % FRAME_GROUPS)
        first = max(first, segment.base + FIRST_FRAME_COUNT)
        start = first
        last_position = None
        while start + FRAME_GROUPS <= segment.stop:
            position = start + FRAME_GROUPS - 1 + STEP_DELAY
            if segment.closed_by == 'core' and position >= segment.stop:
                if position - segment.stop < GUARD:
                    self.warn(f'frame output at {position} close to the core reset at {segment.stop}')
                break
            out.append((position, 'frame', (start, segment)))
            last_position = position
            start += FRAME_GROUPS
        if segment.closed_by == 'lane':
            out.append((segment.stop, 'stop', segment))
            out.append((max(segment.stop, last_position or segment.stop) + 1, 'break', segment))
            if last_position is not None and 0 < last_position - segment.stop < GUARD:
                self.warn(f'frame output at {last_position} close to the loss at {segment.stop}')
            for boundary in range(first, segment.stop + 1, FRAME_GROUPS):
                if abs(boundary - segment.stop) < GUARD:
                    self.warn(f'loss of alignment at {segment.stop} close to a frame boundary')
        return out

    # happenings

    def on_core_reset(self, position, payload):
        for record in self.outcome.records:
            if position - GUARD < record.position <= position:
                self.warn(f'record at {record.position} close to the core reset at {position}')
        self.reset_models()
        self.in_reset = True
        self.time_started = False

    def on_core_release(self, position, payload):
        self.in_reset = False
        self.command_position = max(self.command_position, position + 1)

    def on_lane_event(self, position, payload):
        code, lanes, in_reset, frame = payload
        if self.in_reset:
            return
        self.emit(position, 'lane', ctrl.lane_event_record(code, lanes, in_reset, frame))
        if code == lane.EVENT_ALIGNED:
            self.time_started = True

    def on_lane_error(self, position, lane_index):
        self.lane_errors[lane_index] = min(self.lane_errors[lane_index] + 1, lane.ERROR_MAX)

    def on_stop(self, position, segment):
        for index in self.detector.alignment_lost():
            self.wideband.pop(index, None)
            self.emit(position, 'command', ctrl.command_record(ctrl.REFUSED, ctrl.CAPTURE,
                                                               (ctrl.CAPTURE << 24) | index))

    def on_break(self, position, segment):
        events = self.demodulator.chan_break()
        clears = self.demod_events(position, events)
        self.detector.chan_break()
        for channel in clears:
            self.detector.owned_clear(channel)
        self.channelizer.clear()

    def on_frame(self, position, payload):
        start, segment = payload
        if self.in_reset:
            return
        frame = (start - segment.base) >> 9
        real, imag, energy = self.channelizer.frame(self.words[start:start + FRAME_GROUPS], frame)
        samples = chan.sample_word(real, imag)
        self.ticks += 1

        result = None
        done = []
        if self.grid is not None and self.grid.due == self.ticks:
            result = self.grid.result
            done = [self.grid.snapshot]
            self.grid = None
            idle = False
        else:
            idle = self.grid is None
        eligible = [index for index in range(edet.SNAPSHOTS) if self.detector.full(index)]

        if result is not None and self.stimulus.stall_mode == 2 and not result['reject']:
            recent = [tick for tick in self.report_ticks if self.ticks - tick <= 3]
            if recent:
                self.warn(f'acquisition result at frame {frame} within three frames of a report')

        events = self.demodulator.frame(frame, real, imag, result)
        clears = self.demod_events(position, events)

        for index in done:
            self.detector.snap_done(index)
        if len(clears) > 2:
            self.warn(f'{len(clears)} channel releases at frame {frame}')
        for channel in clears:
            self.detector.owned_clear(channel)

        self.detector.threshold = self.registers.threshold
        self.detector.enable = bool(self.registers.detect_enable)
        self.detector.frame(frame, energy, samples)

        if idle and eligible:
            if len(eligible) == 2:
                older = ((self.detector.snapshots[1].tag - self.detector.snapshots[0].tag) & 0xFFFFFFFF) >= 1 << 31
                index = 1 if older else 0
            else:
                index = eligible[0]
            snapshot = self.detector.snapshots[index]
            words = np.asarray(snapshot.words, dtype=np.int64)
            found = acq.acquire(chan.signed(words >> 16, 16), chan.signed(words, 16),
                                self.registers.rate_step, ACQ_PIPES)
            found.update(channel=snapshot.channel, tag=snapshot.tag)
            cycles = found['grid_cycles']
            self.grid = Grid(index, self.ticks + ACQ_RESULT_FRAMES, found,
                             position - STEP_DELAY + cycles / CORE_CYCLES_PER_CHAR)
            self.grid_ends.append((self.grid.end_position, cycles))
            self.outcome.log.append((frame, 'grid', index, snapshot.channel, snapshot.tag))
        if result is not None:
            self.outcome.log.append((frame, 'result', result))

    def demod_events(self, position, events):
        clears = []
        for event in events:
            if event[0] == 'clear':
                clears.append(event[1])
            elif event[0] == 'payload':
                _, context, payload = event
                self.payload[context] = (payload, self.registers.payload_bits)
            elif event[0] == 'report':
                report = event[1]
                payload, bits = 0, 0
                if report.status == demod.DECODED:
                    stored = self.payload[report.context]
                    self.payload[report.context] = None
                    payload, bits = stored if stored else (0, 0)
                self.emit(position, 'burst', ctrl.burst_report(
                    report.context, report.status, report.gmsk, report.channel, report.fft_bin,
                    report.hypothesis, report.tag, report.end_frame, report.peak, report.noise,
                    payload, bits))
                self.report_ticks.append(self.ticks)
                self.outcome.log.append((report.end_frame, 'report', report))
        return clears

    # wideband captures

    def start_capture(self, position, index):
        segment = self.segment_at(position)
        aligned = not self.in_reset and segment is not None
        if not self.detector.wideband_start(index, aligned):
            self.emit(position, 'command', ctrl.command_record(ctrl.REFUSED, ctrl.CAPTURE,
                                                              (ctrl.CAPTURE << 24) | index))
            return
        first = position + 1
        first += (segment.start - first) % MULTIFRAME_CHARS
        self.wideband[index] = (segment, first)
        end = first + edet.SNAPSHOT_WORDS
        if end <= segment.stop:
            self.schedule(end, 'wideband_end', index)

    def on_wideband_end(self, position, index):
        if index not in self.wideband:
            return
        segment, first = self.wideband.pop(index)
        stream = [(int(self.words[d]), (d - segment.start) % MULTIFRAME_CHARS == 0, d - segment.start)
                  for d in range(first, first + edet.SNAPSHOT_WORDS)]
        self.detector.groups(stream)
        words = ctrl.capture_record(index, first - segment.start)
        self.emit(position, 'command', words, [MASK64 & ~0x7FFFFFFF])

    def segment_at(self, position):
        for segment in self.segments:
            if segment.start <= position < segment.stop:
                return segment
        return None

    # commands

    def run_commands(self, commands, limit):
        while self.command_index < len(commands):
            offered, word = commands[self.command_index]
            position = max(offered, self.command_position)
            if self.in_reset or position >= limit:
                return
            words = [word]
            if (word >> 24) == ctrl.WRITE:
                if self.command_index + 1 >= len(commands):
                    self.warn('WRITE without its data word')
                    return
                words.append(commands[self.command_index + 1][1])
                position = max(position, commands[self.command_index + 1][0])
                if position >= limit:
                    return
            self.command_index += len(words)
            self.command_position = position
            self.execute(position, words)

    def status(self, position):
        segment = self.segment_at(position)
        aligned = 1 if segment is not None and position >= segment.start else 0
        lanes = sum(1 << lane_index for lane_index, start, stop in self.lane_resets
                    if start <= position < stop)
        busy = sum(1 << context.index for context in self.demodulator.contexts if context.busy)
        snap = [self.detector.state(index) for index in range(edet.SNAPSHOTS)]
        last = 0
        largest = 0
        for end, cycles in self.grid_ends:
            if end <= position:
                last = cycles
                largest = max(largest, cycles)
        frame = ((position - self.base_at(position)) >> 9) if self.time_started else 0
        return {
            ctrl.STATUS: ctrl.status_value(aligned, aligned, lanes, snap, busy),
            ctrl.TIME_FRAME: frame,
            ctrl.GRID_CYCLES_LAST: last,
            ctrl.GRID_CYCLES_MAX: largest,
            ctrl.DROPPED_TRIGGERS: self.detector.dropped,
        }

    def base_at(self, position):
        base = 0
        for segment in self.segments:
            if segment.start <= position:
                base = segment.base
        return base

    def near_step(self, position):
        index = np.searchsorted(self.steps, position)
        nearby = self.steps[max(0, index - 1):index + 1]
        return any(abs(step - position) < GUARD for step in nearby)

    def check_timing(self, position, word):
        opcode = word >> 24
        address = word & 0xFF
        timed = opcode in (ctrl.CAPTURE, ctrl.RELEASE, ctrl.DUMP_OP) or (
            opcode in (ctrl.READ, ctrl.WRITE) and address in (
                ctrl.CONTROL, ctrl.THRESHOLD, ctrl.STATUS, ctrl.TIME_FRAME, ctrl.DROPPED_TRIGGERS))
        if timed and self.near_step(position):
            self.warn(f'command {word:08X} at {position} close to a frame step')
        if opcode == ctrl.READ and address == ctrl.TIME_FRAME and self.time_started:
            if abs(((position - self.base_at(position) + GUARD) % FRAME_GROUPS) - GUARD) < GUARD:
                self.warn(f'TIME_FRAME read at {position} close to a frame boundary')

    def execute(self, position, words):
        word = words[0]
        opcode = word >> 24
        self.check_timing(position, word)
        if opcode == ctrl.WRITE:
            address = word & 0xFF
            self.registers.write(address, words[1])
            if ctrl.LANE_ERRORS <= address < ctrl.LANE_ERRORS + 4:
                self.lane_errors[address - ctrl.LANE_ERRORS] = 0
            self.demodulator.payload_bits = self.registers.values[ctrl.PAYLOAD_BITS]
            self.demodulator.sync_timeout = self.registers.sync_timeout
            self.demodulator.rate_step = self.registers.rate_step
            return
        if opcode == ctrl.READ:
            address = word & 0xFF
            if ctrl.LANE_ERRORS <= address < ctrl.LANE_ERRORS + 4:
                value = self.lane_errors[address - ctrl.LANE_ERRORS]
            else:
                value = self.registers.read(address, self.status(position))
            self.emit(position, 'command', ctrl.register_record(address, value))
            return
        if opcode == ctrl.CAPTURE:
            self.start_capture(position, word & 1)
            return
        if opcode == ctrl.DUMP_OP:
            index = (word >> 20) & 1
            first = word & 0x1FF
            count = ((word >> 9) & 0xFF) + 1
            if self.detector.state(index) == edet.CAPTURING or self.detector.wideband_busy(index):
                self.emit(position, 'command', ctrl.command_record(ctrl.REFUSED, opcode, word))
                return
            snapshot = self.detector.snapshots[index]
            entries = [int(entry) for entry in self.detector.dump(index, first, count)]
            record = ctrl.dump_record(index, first, int(snapshot.tag), entries)
            if self.detector.state(index) == edet.WIDEBAND:
                self.emit(position, 'command', record[:1], [MASK64 & ~0xFFFFFFFF], wideband=True)
            else:
                self.emit(position, 'command', record)
            return
        if opcode == ctrl.RELEASE:
            index = word & 1
            if self.detector.state(index) == edet.WIDEBAND and not self.detector.wideband_busy(index):
                self.detector.release(index)
                return
            self.emit(position, 'command', ctrl.command_record(ctrl.REFUSED, opcode, word))
            return
        self.emit(position, 'command', ctrl.command_record(ctrl.UNKNOWN, opcode, word))

    # end of the run

    def finish(self):
        records = sorted(self.outcome.records, key=lambda record: record.position)
        cut = self.end
        for record in records:
            if cut < record.position <= cut + QUIET_CHARS:
                cut = record.position
        if cut - self.end > DRAIN_FRAMES * FRAME_GROUPS:
            self.warn('records continue past the drain')
        for record in records:
            if abs(record.position - self.end) < GUARD:
                self.warn(f'record at {record.position} close to the end of the run')
        self.outcome.records = [record for record in self.outcome.records if record.position <= cut]


def run(stimulus, **options):
    return Receiver(stimulus, **options).run()
