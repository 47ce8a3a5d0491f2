import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from brx_model import edet  # noqa: E402

QUIET = [0] * edet.CHANNELS


def energies(levels):
    energy = list(QUIET)
    for channel, level in levels.items():
        energy[channel] = level
    return energy


def samples(frame):
    return [(frame << 8) | channel for channel in range(edet.CHANNELS)]


class AdjacentRule(unittest.TestCase):

    def test_stronger_neighbour_wins(self):
        kept = edet.kept_channels(energies({10: 500, 11: 600}), 100, True)
        self.assertEqual(kept, [11])

    def test_tie_keeps_lower_channel(self):
        kept = edet.kept_channels(energies({20: 500, 21: 500}), 100, True)
        self.assertEqual(kept, [20])

    def test_wrap_between_63_and_0(self):
        self.assertEqual(edet.kept_channels(energies({63: 700, 0: 700}), 100, True), [0])
        self.assertEqual(edet.kept_channels(energies({63: 701, 0: 700}), 100, True), [63])

    def test_chain_of_three(self):
        kept = edet.kept_channels(energies({5: 300, 6: 200, 7: 300}), 100, True)
        self.assertEqual(kept, [5, 7])

    def test_threshold_is_strict_and_enable_gates(self):
        self.assertEqual(edet.kept_channels(energies({3: 100}), 100, True), [])
        self.assertEqual(edet.kept_channels(energies({3: 101}), 100, False), [])

    def test_quiet_neighbour_below_threshold_does_not_suppress(self):
        kept = edet.kept_channels(energies({8: 150, 9: 90}), 100, True)
        self.assertEqual(kept, [8])


class Allocation(unittest.TestCase):

    def setUp(self):
        self.unit = edet.EnergyDetector(threshold=100, enable=True)

    def run_frames(self, first, last, bursts=None, **events):
        log = {}
        for frame in range(first, last):
            levels = bursts(frame) if bursts else {}
            log[frame] = self.unit.frame(frame, energies(levels), samples(frame),
                                         done=events.get('done', {}).get(frame, ()),
                                         clears=events.get('clears', {}).get(frame, ()))
        return log

    def test_trigger_allocates_next_frame_and_captures_from_the_one_after(self):
        log = self.run_frames(0, 3, lambda f: {12: 1000} if f == 0 else {})
        self.assertEqual(log[1], [('push', 12), ('allocate', 0, 12, 2)])
        log = self.run_frames(3, 515)
        self.assertEqual(log[513], [('full', 0)])
        self.assertEqual(self.unit.dump(0, 0, 2), [(2 << 8) | 12, (3 << 8) | 12])
        self.assertEqual(self.unit.dump(0, 511, 1), [(513 << 8) | 12])

    def test_owned_blocks_retrigger_until_cleared(self):
        self.run_frames(0, 10, lambda f: {12: 1000})
        self.assertEqual(self.unit.pending, [])
        self.assertTrue(self.unit.owned[12])
        log = self.run_frames(10, 12, lambda f: {12: 1000}, clears={10: [12]})
        self.assertEqual(log[10], [('push', 12), ('allocate', 1, 12, 11)])

    def test_more_overlapping_bursts_than_snapshots(self):
        # channels 10, 30 and 50 start in frames 0, 2 and 4
        def bursts(frame):
            levels = {}
            for channel, start in ((10, 0), (30, 2), (50, 4)):
                if start <= frame < start + 600:
                    levels[channel] = 5000
            return levels

        log = self.run_frames(0, 520, bursts)
        self.assertIn(('allocate', 0, 10, 2), log[1])
        self.assertIn(('allocate', 1, 30, 4), log[3])
        self.assertEqual(self.unit.pending, [50])
        self.assertIn(('full', 0), log[513])

        # acquisition frees snapshot A 48 frames after its start at frame 514
        log = self.run_frames(520, 600, bursts, done={562: [0]})
        self.assertIn(('allocate', 0, 50, 563), log[562])
        self.assertEqual(self.unit.dropped, 0)
        pushes = [e for f in range(0, 600) for e in self.unit.log[f][1] if e[0] == 'push']
        self.assertEqual(pushes, [('push', 10), ('push', 30), ('push', 50)])

    def test_queue_overflow_counts_drops(self):
        channels = list(range(0, 64, 2))
        log = self.run_frames(0, 2, lambda f: {c: 1000 for c in channels} if f == 0 else {})
        self.assertEqual(len([e for e in log[1] if e[0] == 'push']), 16)
        self.assertEqual(len([e for e in log[1] if e[0] == 'drop']), 16)
        self.assertEqual(self.unit.dropped, 16)
        self.assertEqual(self.unit.pending[0], 2)
        self.assertEqual(self.unit.pending[-1], 30)

    def test_dropped_count_saturates(self):
        self.unit.dropped = edet.DROPPED_LIMIT - 1
        self.unit.pending = list(range(40, 56))
        self.run_frames(0, 2, lambda f: {0: 1000, 2: 1000} if f == 0 else {})
        self.assertEqual(self.unit.dropped, edet.DROPPED_LIMIT)

    def test_break_aborts_captures_keeps_full(self):
        self.run_frames(0, 3, lambda f: {12: 1000} if f == 0 else {})
        self.run_frames(3, 515)
        self.run_frames(515, 520, lambda f: {40: 1000, 44: 1000} if f == 515 else {})
        self.assertEqual(self.unit.state(1), edet.CAPTURING)
        self.assertEqual(self.unit.pending, [44])
        self.unit.chan_break()
        self.assertEqual(self.unit.state(0), edet.FULL)
        self.assertEqual(self.unit.state(1), edet.FREE)
        self.assertFalse(self.unit.owned[40])
        self.assertTrue(self.unit.owned[12])
        self.assertEqual(self.unit.pending, [])


class Wideband(unittest.TestCase):

    def test_capture_starts_at_multiframe_and_blocks_bursts(self):
        unit = edet.EnergyDetector(threshold=100, enable=True)
        self.assertTrue(unit.wideband_start(0, True))
        self.assertFalse(unit.wideband_start(0, True))
        log = unit.frame(0, energies({7: 1000}), samples(0))
        log = unit.frame(1, QUIET, samples(1))
        self.assertEqual(log, [('push', 7), ('allocate', 1, 7, 2)])
        stream = [(n, n % 32 == 0 and n > 0, 100 + n) for n in range(1, 600)]
        self.assertEqual(unit.groups(stream), [0])
        self.assertEqual(unit.snapshots[0].tag, 132)
        self.assertEqual(unit.dump(0, 0, 3), [32, 33, 34])
        self.assertFalse(unit.wideband_busy(0))
        unit.release(0)
        self.assertEqual(unit.state(0), edet.FREE)

    def test_refused_when_unaligned_and_abandoned_on_loss(self):
        unit = edet.EnergyDetector()
        self.assertFalse(unit.wideband_start(1, False))
        self.assertTrue(unit.wideband_start(1, True))
        unit.groups([(1, True, 0), (2, False, 1)])
        self.assertEqual(unit.alignment_lost(), [1])
        self.assertEqual(unit.state(1), edet.FREE)


if __name__ == '__main__':
    unittest.main()
