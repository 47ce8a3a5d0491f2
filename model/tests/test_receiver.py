import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from brx_model import cases, ctrl, demod, lane, receiver, transmitter  # noqa: E402


def payload_word(bits):
    return sum(bit << (63 - i) for i, bit in enumerate(bits))


def header_fields(word):
    return dict(status=(word >> 56) & 0xF, context=(word >> 46) & 3, gmsk=(word >> 45) & 1,
                channel=(word >> 39) & 0x3F, bin=(word >> 30) & 0x1FF, hypothesis=(word >> 25) & 0x1F,
                payload_bits=(word >> 19) & 0x3F)


def single(burst, frames, commands=None, events=(), skews=(0, 0, 0, 0)):
    case = cases.Case("single", frames, bursts=[burst], events=list(events),
                      commands=commands or cases.setup(len(burst.payload)), skews=skews,
                      payload_bits=len(burst.payload))
    return cases.expectation(case)[1]


class EndToEnd(unittest.TestCase):

    def test_psk_payload(self):
        burst = cases.burst(3, 640, 9, 24, 1, bins=20, rate=1)
        outcome = single(burst, 960)
        self.assertEqual(outcome.warnings, [])
        reports = outcome.group("burst")
        self.assertEqual(len(reports), 1)
        fields = header_fields(reports[0].words[0])
        self.assertEqual((fields["status"], fields["gmsk"], fields["channel"], fields["bin"]), (0, 0, 9, 20))
        self.assertEqual(fields["hypothesis"], 17)
        self.assertEqual(fields["payload_bits"], 24)
        self.assertEqual(reports[0].words[3], payload_word(burst.payload))

    def test_gmsk_payload(self):
        burst = cases.burst(3, 640, 50, 16, 2, gmsk=True, bins=-60)
        outcome = single(burst, 900)
        reports = outcome.group("burst")
        self.assertEqual(len(reports), 1)
        fields = header_fields(reports[0].words[0])
        self.assertEqual((fields["status"], fields["gmsk"], fields["channel"]), (0, 1, 50))
        self.assertEqual(fields["bin"], 512 - 60)
        self.assertEqual(reports[0].words[3], payload_word(burst.payload))

    def test_time_tag_of_a_burst(self):
        burst = cases.burst(3, 640, 9, 16, 3)
        outcome = single(burst, 900)
        word = outcome.group("burst")[0].words[1]
        tag = word >> 32
        self.assertTrue(3 < tag < 30)
        self.assertGreater(word & 0xFFFFFFFF, 640)


class Workload(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.case = cases.workload()
        cls.outcome = cases.expectation(cls.case)[1]

    def test_no_timing_warnings(self):
        self.assertEqual(self.outcome.warnings, [])

    def test_four_overlapping_bursts_decoded(self):
        decoded = {}
        for record in self.outcome.group("burst"):
            fields = header_fields(record.words[0])
            if fields["status"] == demod.DECODED:
                decoded[fields["channel"]] = record.words[3]
        for burst in self.case.bursts[:4]:
            self.assertEqual(decoded.get(burst.channel), payload_word(burst.payload))
        starts = [burst.start_group for burst in self.case.bursts[:4]]
        ends = [burst.end_group() for burst in self.case.bursts[:4]]
        self.assertLess(max(starts), min(ends))

    def test_fifth_burst_without_context(self):
        fifth = self.case.bursts[4]
        records = [record for record in self.outcome.group("burst")
                   if header_fields(record.words[0])["channel"] == fifth.channel]
        self.assertEqual(len(records), 1)
        fields = header_fields(records[0].words[0])
        self.assertEqual(fields["status"], demod.NO_CONTEXT)
        self.assertEqual(records[0].words[3], 0)

    def test_burst_snapshot_dump(self):
        dumps = [record for record in self.outcome.group("command") if record.words[0] >> 60 == ctrl.DUMP]
        self.assertEqual(len(dumps), 1)
        self.assertEqual(len(dumps[0].words), 33)
        self.assertFalse(dumps[0].wideband)


class Links(unittest.TestCase):

    def test_lane_outage_interrupts_a_burst(self):
        outcome = cases.expectation(cases.errors())[1]
        self.assertEqual(outcome.warnings, [])
        statuses = [header_fields(record.words[0])["status"] for record in outcome.group("burst")]
        self.assertEqual(statuses, [demod.INTERRUPTED])
        codes = [(record.words[0] >> 56) & 0xF for record in outcome.group("lane")]
        self.assertEqual(codes, [lane.EVENT_ALIGNED, lane.EVENT_LOST, lane.EVENT_ALIGNED])
        counts = [record.words[0] & 0xFFFF for record in outcome.group("command")
                  if (record.words[0] >> 40) & 0xFF in (0x10, 0x11, 0x12, 0x13)]
        self.assertEqual(counts, [1, 1, 1, 1, 0, 1, 0])

    def test_core_reset_restarts_the_time_base(self):
        case = cases.reset_core()
        outcome = cases.expectation(case)[1]
        frames = [record.words[0] & 0xFFFFFFFF for record in outcome.group("command")
                  if (record.words[0] >> 40) & 0xFF == ctrl.TIME_FRAME]
        self.assertEqual(frames, [10, 0, 100])
        dumps = [record for record in outcome.group("command") if record.words[0] >> 60 == ctrl.DUMP]
        self.assertEqual(len(dumps[0].words), 33)
        self.assertTrue(0 < dumps[0].words[0] & 0xFFFFFFFF < 20)

    def test_lane_reset_keeps_the_time_base(self):
        outcome = cases.expectation(cases.reset_lane0())[1]
        frames = [record.words[0] & 0xFFFFFFFF for record in outcome.group("command")
                  if (record.words[0] >> 40) & 0xFF == ctrl.TIME_FRAME]
        self.assertEqual(frames, [25, 100])
        dumps = [record for record in outcome.group("command") if record.words[0] >> 60 == ctrl.DUMP]
        self.assertEqual(len(dumps[0].words), 33)
        self.assertGreater(dumps[0].words[0] & 0xFFFFFFFF, 30)

    def test_code_error_replaces_the_octet(self):
        words = np.array([0x11223344, 0x55667788, 0x55667788, 0x99AABBCC] * 8 + [0] * 2000, dtype=np.int64)
        stimulus = receiver.Stimulus(words, [(9, receiver.CODE_ERROR, 1, 0), (2000, receiver.END, 0, 0)], [])
        model = receiver.Receiver(stimulus)
        model.plan_link()
        self.assertEqual(int(model.words[9]) >> 16 & 0xFF, 0x22)
        self.assertEqual(int(model.words[10]) >> 16 & 0xFF, 0x22)
        self.assertEqual(int(model.words[11]), 0x99AABBCC)

    def test_uncertain_realignment_is_reported(self):
        self.assertTrue(receiver.restart_index(2)[1])
        self.assertFalse(receiver.restart_index(20)[1])
        words = np.zeros(4000, dtype=np.int64)
        events = [(1000, receiver.LANE_RESET, 2, 0), (1300, receiver.LANE_RELEASE, 2, 0),
                  (4000, receiver.END, 0, 0)]
        outcome = receiver.run(receiver.Stimulus(words, events, []))
        self.assertTrue(any('may realign' in text for text in outcome.warnings))


class BenchTransmitter:
    """Characters of the four lanes by the testbench's rules, one call per character."""

    def __init__(self, words, events):
        self.words = words
        self.events = sorted(events)
        self.index = 0
        self.sync_first = 0
        self.sync_seen = 0
        self.state = 'sync'
        self.position = 0
        self.first = None
        self.previous = None
        self.disparity = [-1] * 4
        self.pending = [False] * 4
        self.armed = set()
        self.damage = set()

    def characters(self, multiframe):
        if self.state == 'sync':
            self.previous = None
            return [(lane.K28_5, True)] * 4
        if self.state == 'align':
            position = self.position
            self.position += 1
            if self.position == 128:
                self.state = 'data'
            self.previous = None
            if position % 32 == 0:
                return [(lane.K28_0, True)] * 4
            if position % 32 == 31:
                return [(lane.K28_3, True)] * 4
            if position == 33:
                return [(lane.K28_4, True)] * 4
            return [(position & 0xFF, False)] * 4
        if self.first is None:
            self.first = self.index
        word = int(self.words[self.index - self.first])
        octets = [(word >> (24 - 8 * number)) & 0xFF for number in range(4)]
        out = []
        for number in range(4):
            if self.previous is not None and octets[number] == self.previous[number]:
                out.append((lane.K28_3 if multiframe == 31 else lane.K28_7, True))
            else:
                out.append((octets[number], False))
        self.previous = octets
        return out

    def step(self, sync_n):
        self.sync_seen = self.sync_first
        self.sync_first = sync_n
        multiframe = self.index % 32
        if not self.sync_seen:
            self.state = 'sync'
        elif self.state == 'sync' and multiframe == 0:
            self.state = 'align'
            self.position = 0
            self.damage = self.armed
            self.armed = set()
        damaged = self.state == 'align' and self.position == 31
        characters = self.characters(multiframe)

        code_error = [False] * 4
        disparity_error = [number in self.damage and damaged for number in range(4)]
        if damaged:
            self.damage = set()
        actions = []
        while self.first is not None and self.events and self.events[0][0] <= self.index - self.first:
            _, kind, number, _ = self.events.pop(0)
            if kind == receiver.CODE_ERROR:
                code_error[number] = True
            elif kind == receiver.DISPARITY_ERROR:
                disparity_error[number] = True
            elif kind == receiver.MARKER_DAMAGE:
                self.armed.add(number)
            elif kind in (receiver.LANE_RESET, receiver.LANE_RELEASE):
                actions.append((kind, number))

        codes = []
        for number in range(4):
            octet, control = characters[number]
            code, _ = lane.encode(octet, control, self.disparity[number])
            wrong, _ = lane.encode(octet, control, -self.disparity[number])
            self.pending[number] |= disparity_error[number]
            if self.pending[number] and wrong != code:
                code = wrong
                self.pending[number] = False
            if code_error[number]:
                code = 0b0000011111
            bits = lane.code_to_bits(code)
            self.disparity[number] = lane.block_disparity(bits[6:], lane.block_disparity(bits[:6], self.disparity[number]))
            codes.append(code)
        self.index += 1
        return codes, actions


class LinkPlan(unittest.TestCase):
    """The receiver's link plan against the lane model fed like the testbench."""

    def test_against_the_lane_model(self):
        rng = np.random.default_rng(5)
        samples = np.clip(np.rint(rng.normal(0, 4, 2 * 9000)), -2048, 2047).astype(np.int64)
        words = ((samples[0::2] & 0xFFF) << 20) | ((samples[1::2] & 0xFFF) << 4)
        events = [(1200, receiver.CODE_ERROR, 0, 0), (1300, receiver.CODE_ERROR, 1, 0),
                  (1417, receiver.DISPARITY_ERROR, 2, 0), (1500, receiver.DISPARITY_ERROR, 3, 0),
                  (2000, receiver.MARKER_DAMAGE, 3, 0), (2700, receiver.LANE_RESET, 1, 0),
                  (3202, receiver.LANE_RELEASE, 1, 0), (5000, receiver.LANE_RESET, 0, 0),
                  (5602, receiver.LANE_RELEASE, 0, 0), (6100, receiver.CODE_ERROR, 2, 0)]
        skews = (3, 0, 7, 2)
        source = BenchTransmitter(words, events)
        link = lane.LinkModel(skews)
        sync_n = 0
        for _ in range(8000):
            codes, actions = source.step(sync_n)
            for kind, number in actions:
                link.set_lane_reset(number, kind == receiver.LANE_RESET)
            sync_n = link.step(codes)

        plan = receiver.Receiver(receiver.Stimulus(words, events + [(7700, receiver.END, 0, 0)], [], skews))
        outcome = plan.run()
        self.assertEqual(outcome.warnings, [])
        self.assertGreater(len(link.deskew.groups), 6000)
        for group in link.deskew.groups:
            self.assertEqual(group.data, int(plan.words[group.count]))
        restarts = [group.count for group in link.deskew.groups if group.aligned_groups == 0]
        self.assertEqual(restarts, [segment.start for segment in plan.segments])
        events = [(event.code, event.lanes, event.time_frame) for event in link.deskew.events]
        records = [((record.words[0] >> 56) & 0xF, (record.words[0] >> 44) & 0xF, record.words[0] & 0xFFFFFFFF)
                   for record in outcome.group("lane")]
        self.assertEqual(events, records)
        self.assertEqual(link.deskew.error_count, plan.lane_errors)


class Files(unittest.TestCase):

    def test_sweep_files(self):
        written, outcome = cases.files(cases.sweep("sweep", (0, 3, 8, 5), 10000, 5))
        self.assertEqual(outcome.warnings, [])
        for name, text in written.items():
            lines = text.splitlines()
            self.assertEqual(lines[0], cases.HEADER)
            widths = {"params.hex": 8, "adc.hex": 8, "events.hex": 24, "commands.hex": 16}
            width = widths.get(name, 17)
            self.assertTrue(all(len(line) == width for line in lines[1:]), name)
            if name.startswith("expect"):
                self.assertEqual(lines[-1], cases.END_LINE)
        self.assertEqual(len(written["params.hex"].splitlines()), 14)
        command = written["expect_command.hex"].splitlines()[1:-1]
        mask = written["expect_command_mask.hex"].splitlines()[1:-1]
        headers = [(line, bits) for line, bits in zip(command, mask) if line[1] == "3"]
        self.assertEqual(len(headers), 12)
        self.assertTrue(all(bits.endswith("00000000") and line[0] == "0" for line, bits in headers))


if __name__ == '__main__':
    unittest.main()
