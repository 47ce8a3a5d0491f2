import unittest

from brx_model import lane as L


def run_link(model, transmitter, characters, actions=None):
    sync_n = 0
    for step in range(characters):
        if actions and step in actions:
            actions[step](model)
        codes = transmitter.step(sync_n)
        sync_n = model.step(codes)
    return model.deskew


def first_data_index(transmitter):
    return transmitter.data_start


class Coding(unittest.TestCase):

    def test_round_trip_both_disparities(self):
        for rd in (-1, 1):
            for octet in range(256):
                code, next_rd = L.encode(octet, False, rd)
                result = L.decode(code, rd)
                self.assertEqual((result.octet, result.control, result.rd), (octet, False, next_rd))
                self.assertFalse(result.code_error or result.disparity_error)
            for octet in L.K_CODES:
                code, next_rd = L.encode(octet, True, rd)
                result = L.decode(code, rd)
                self.assertEqual((result.octet, result.control, result.rd), (octet, True, next_rd))

    def test_code_and_disparity_errors(self):
        valid = set(L.DECODE[-1]) | set(L.DECODE[1])
        self.assertEqual(len(valid), 268 * 2 - len(set(L.DECODE[-1]) & set(L.DECODE[1])))
        for code in range(1024):
            for rd in (-1, 1):
                result = L.decode(code, rd)
                self.assertEqual(result.code_error, code not in valid)
                self.assertEqual(result.disparity_error,
                                 code in valid and code not in L.DECODE[rd])

    def test_restoration(self):
        receiver = L.LaneReceiver()
        rd = -1
        kinds = []
        for octet, control in [(0x40, False), (L.K28_7, True), (L.K28_3, True), (0x41, False)]:
            code, rd = L.encode(octet, control, rd)
            kinds.append(receiver.receive(code))
        self.assertEqual(kinds, [(L.KIND_DATA, 0x40), (L.KIND_K28_7, 0x40),
                                 (L.KIND_K28_3, 0x40), (L.KIND_DATA, 0x41)])


class Alignment(unittest.TestCase):

    def check_groups(self, deskew, transmitter, first):
        self.assertTrue(deskew.groups)
        for group in deskew.groups:
            index = first + group.count
            octets = L.sample_octets(index)
            word = (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]
            self.assertEqual(group.data, word)
            self.assertEqual(group.frame_start, group.count % 512 == 0)
            self.assertEqual(group.multiframe_start, index % 32 == 0)

    def test_skews(self):
        for skew in range(9):
            with self.subTest(skew=skew):
                model = L.LinkModel(skews=(0, skew, skew // 2, 0))
                transmitter = L.Transmitter(L.sample_octets)
                deskew = run_link(model, transmitter, 1500)
                self.assertEqual([event.code for event in deskew.events], [L.EVENT_ALIGNED])
                self.assertEqual(deskew.groups[0].count, 0)
                self.assertEqual([g.aligned_groups for g in deskew.groups],
                                 list(range(len(deskew.groups))))
                self.check_groups(deskew, transmitter, first_data_index(transmitter))
                self.assertEqual(deskew.error_count, [0] * 4)

    def test_marker_disparity_error_retried(self):
        model = L.LinkModel(skews=(0, 3, 0, 0))
        transmitter = L.Transmitter(L.sample_octets)
        spoiled = []

        class Spoil:
            def step(self, sync_n):
                codes = transmitter.step(sync_n)
                start = transmitter.alignment_start
                if start is not None and transmitter.index - 1 == start + 31 and not spoiled:
                    # send lane 1's first marker with the other disparity
                    codes[1] ^= 0x3FF
                    spoiled.append(True)
                return codes

        deskew = run_link(model, Spoil(), 1500)
        self.assertTrue(spoiled)
        self.assertEqual([event.code for event in deskew.events], [L.EVENT_ALIGNED])
        self.assertGreaterEqual(deskew.error_count[1], 1)
        self.assertEqual(deskew.groups[0].count, 0)
        self.check_groups(deskew, transmitter, first_data_index(transmitter))

    def test_skew_beyond_window(self):
        model = L.LinkModel(skews=(0, 11, 0, 0))
        transmitter = L.Transmitter(L.sample_octets)
        deskew = run_link(model, transmitter, 400)
        self.assertEqual(deskew.events[0].code, L.EVENT_UNALIGNED)
        self.assertFalse(deskew.groups)

    def test_out_of_step_marker(self):
        model = L.LinkModel(skews=(1, 0, 2, 0))
        transmitter = L.Transmitter(L.sample_octets)
        state = {}

        class Spoil:
            def step(self, sync_n):
                codes = transmitter.step(sync_n)
                data = transmitter.data_start
                if data is not None and transmitter.index - 1 == data + 70 and not state:
                    codes[2] = L.encode(L.K28_3, True, transmitter.rd[2])[0]
                    state["sent"] = True
                return codes

        deskew = run_link(model, Spoil(), 600)
        self.assertEqual([(e.code, e.lanes) for e in deskew.events][:2],
                         [(L.EVENT_ALIGNED, 0xF), (L.EVENT_LOST, 0x4)])
        self.assertEqual(deskew.sync_n if len(deskew.events) == 2 else 0, 0)

    def test_time_base_through_lane_outage(self):
        model = L.LinkModel(skews=(2, 0, 5, 1))
        transmitter = L.Transmitter(L.sample_octets)
        first = []

        def keep_first(_model):
            first.append(transmitter.data_start)

        actions = {600: keep_first,
                   1000: lambda m: m.set_lane_reset(0, True),
                   1400: lambda m: m.set_lane_reset(0, False)}
        deskew = run_link(model, transmitter, 3000, actions)
        codes = [event.code for event in deskew.events]
        self.assertEqual(codes, [L.EVENT_ALIGNED, L.EVENT_LOST, L.EVENT_ALIGNED])
        later = [g for g in deskew.groups if g.count > 1400]
        self.assertTrue(later)
        self.check_groups(deskew, transmitter, first[0])


if __name__ == "__main__":
    unittest.main()
