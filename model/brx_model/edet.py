CHANNELS = 64
SNAPSHOTS = 2
SNAPSHOT_WORDS = 512
QUEUE_DEPTH = 16
DROPPED_LIMIT = 0xFFFF

# snapshot states as read in STATUS
FREE = 0
CAPTURING = 1
FULL = 2
WIDEBAND = 3

# phases of a wideband capture
WAITING = 1
RUNNING = 2
COMPLETE = 3


def kept_channels(energy, threshold, enable):
    """Channels whose crossing survives the adjacent-channel rule, ascending."""
    cross = [bool(enable) and energy[c] > threshold for c in range(CHANNELS)]

    def beats(a, b):
        return energy[a] > energy[b] or (energy[a] == energy[b] and a < b)

    kept = []
    for c in range(CHANNELS):
        if not cross[c]:
            continue
        below = (c - 1) % CHANNELS
        above = (c + 1) % CHANNELS
        if cross[below] and beats(below, c):
            continue
        if cross[above] and beats(above, c):
            continue
        kept.append(c)
    return kept


class Snapshot:

    def __init__(self):
        self.state = FREE
        self.channel = 0
        self.tag = 0
        self.count = 0
        self.phase = 0
        self.words = [0] * SNAPSHOT_WORDS


class EnergyDetector:
    """Frame-stepped model of the energy detector.

    Events that reach the unit between two frame steps are applied by the
    methods below in the order snap_done, release, chan_break, owned_clear,
    wideband_start, and frame() then runs the step of one channelizer frame.
    """

    def __init__(self, threshold=0x4000, enable=False):
        self.threshold = threshold
        self.enable = enable
        self.pending = []
        self.owned = [False] * CHANNELS
        self.kept = []
        self.dropped = 0
        self.snapshots = [Snapshot() for _ in range(SNAPSHOTS)]
        self.log = []

    # events between steps

    def snap_done(self, index):
        snapshot = self.snapshots[index]
        if snapshot.state == FULL:
            snapshot.state = FREE

    def release(self, index):
        snapshot = self.snapshots[index]
        if snapshot.state == WIDEBAND and snapshot.phase == COMPLETE:
            snapshot.state = FREE
            snapshot.phase = 0

    def chan_break(self):
        for snapshot in self.snapshots:
            if snapshot.state == CAPTURING:
                self.owned[snapshot.channel] = False
                snapshot.state = FREE
        self.pending = []
        self.kept = []

    def owned_clear(self, channel):
        self.owned[channel] = False

    def wideband_start(self, index, aligned):
        snapshot = self.snapshots[index]
        if snapshot.state != FREE or not aligned:
            return False
        snapshot.state = WIDEBAND
        snapshot.phase = WAITING
        return True

    # frame step

    def frame(self, frame, energy, sample, done=(), clears=()):
        """Step of the channelizer frame numbered frame.

        Returns the events of the step as a list of tuples:
        ('drop', channel), ('push', channel), ('allocate', snapshot, channel,
        tag) and ('full', snapshot).
        """
        events = []
        for index in done:
            self.snap_done(index)
        for channel in clears:
            self.owned_clear(channel)

        # triggers of the previous frame
        for channel in self.kept:
            if channel in self.pending or self.owned[channel]:
                continue
            if len(self.pending) < QUEUE_DEPTH:
                self.pending.append(channel)
                events.append(('push', channel))
            else:
                self.dropped = min(self.dropped + 1, DROPPED_LIMIT)
                events.append(('drop', channel))

        # allocation
        free = [s for s in range(SNAPSHOTS) if self.snapshots[s].state == FREE]
        if self.pending and free:
            index = free[0]
            channel = self.pending.pop(0)
            snapshot = self.snapshots[index]
            snapshot.state = CAPTURING
            snapshot.channel = channel
            snapshot.tag = (frame + 1) & 0xFFFFFFFF
            snapshot.count = 0
            snapshot.phase = WAITING
            self.owned[channel] = True
            events.append(('allocate', index, channel, snapshot.tag))

        # captures
        for index, snapshot in enumerate(self.snapshots):
            if snapshot.state != CAPTURING:
                continue
            if snapshot.phase == WAITING:
                snapshot.phase = RUNNING
                continue
            snapshot.words[snapshot.count] = sample[snapshot.channel] & 0xFFFFFFFF
            snapshot.count += 1
            if snapshot.count == SNAPSHOT_WORDS:
                snapshot.state = FULL
                snapshot.phase = 0
                events.append(('full', index))

        self.kept = kept_channels(energy, self.threshold, self.enable)
        self.log.append((frame, events))
        return events

    # wideband stream

    def groups(self, stream):
        """Feeds aligned groups as (data, multiframe_start, aligned_groups).

        Returns the snapshots whose capture completed.
        """
        completed = []
        for data, multiframe_start, aligned_groups in stream:
            for index, snapshot in enumerate(self.snapshots):
                if snapshot.state != WIDEBAND:
                    continue
                if snapshot.phase == WAITING and multiframe_start:
                    snapshot.phase = RUNNING
                    snapshot.count = 0
                    snapshot.tag = aligned_groups & 0xFFFFFFFF
                if snapshot.phase != RUNNING:
                    continue
                snapshot.words[snapshot.count] = data & 0xFFFFFFFF
                snapshot.count += 1
                if snapshot.count == SNAPSHOT_WORDS:
                    snapshot.phase = COMPLETE
                    completed.append(index)
        return completed

    def alignment_lost(self):
        """Abandons wideband captures in progress, returns their snapshots."""
        abandoned = []
        for index, snapshot in enumerate(self.snapshots):
            if snapshot.state == WIDEBAND and snapshot.phase in (WAITING, RUNNING):
                snapshot.state = FREE
                snapshot.phase = 0
                abandoned.append(index)
        return abandoned

    # observation

    def state(self, index):
        return self.snapshots[index].state

    def wideband_busy(self, index):
        snapshot = self.snapshots[index]
        return snapshot.state == WIDEBAND and snapshot.phase != COMPLETE

    def full(self, index):
        return self.snapshots[index].state == FULL

    def dump(self, index, first, count):
        words = self.snapshots[index].words
        return [words[(first + n) % SNAPSHOT_WORDS] for n in range(count)]
