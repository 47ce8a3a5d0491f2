import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from brx_model import ctrl, edet  # noqa: E402


class Formats(unittest.TestCase):

    def test_register_record(self):
        self.assertEqual(ctrl.register_record(0x00, 0x42525801), [0x2001_0000_4252_5801])

    def test_burst_report_fields(self):
        words = ctrl.burst_report(context=2, status=0, gmsk=1, channel=0x2A, fft_bin=0x1F3,
                                  hypothesis=17, tag=0x1234, end_frame=0x1300, peak=0xBEEF,
                                  noise=0x0101, payload=(0xA5 << 48) | 0xFF, payload_bits=8)
        self.assertEqual(len(words), 4)
        head = words[0]
        self.assertEqual(head >> 60, 1)
        self.assertEqual((head >> 48) & 0xFF, 4)
        self.assertEqual((head >> 46) & 3, 2)
        self.assertEqual((head >> 45) & 1, 1)
        self.assertEqual((head >> 39) & 0x3F, 0x2A)
        self.assertEqual((head >> 30) & 0x1FF, 0x1F3)
        self.assertEqual((head >> 25) & 0x1F, 17)
        self.assertEqual((head >> 19) & 0x3F, 8)
        self.assertEqual(head & 0x7FFFF, 0)
        self.assertEqual(words[1], 0x0000_1234_0000_1300)
        self.assertEqual(words[2], 0xBEEF_0101_0000_0000)
        self.assertEqual(words[3], 0xA5 << 56)

    def test_unwritten_payload_is_zero(self):
        words = ctrl.burst_report(1, 1, 0, 3, 4, 5, 6, 7, 8, 9, payload=(1 << 56) - 1)
        self.assertEqual(words[3], 0)
        self.assertEqual((words[0] >> 19) & 0x3F, 0)

    def test_dump_record_odd_count(self):
        words = ctrl.dump_record(1, 511, 77, [1, 2, 3])
        self.assertEqual(words[0], 0x3003_8000_0000_004D | (511 << 32))
        self.assertEqual(words[1:], [(1 << 32) | 2, 3 << 32])

    def test_lane_and_command_records(self):
        self.assertEqual(ctrl.lane_event_record(2, 0x5, 0x4, 99), [0x4201_5400_0000_0063])
        self.assertEqual(ctrl.command_record(1, 0x77, 0x7700_0001), [0x5101_7700_7700_0001])
        self.assertEqual(ctrl.capture_record(1, 0x1234), [0x5301_0300_8000_1234])

    def test_split_records_checks_last(self):
        words = [(w, i == 3) for i, w in enumerate(ctrl.burst_report(0, 0, 0, 0, 0, 0, 0, 0, 0, 0))]
        self.assertEqual(len(ctrl.split_records(words)), 1)
        words[2] = (words[2][0], True)
        with self.assertRaises(ValueError):
            ctrl.split_records(words)


class Registers(unittest.TestCase):

    def test_resets_and_masks(self):
        regs = ctrl.Registers()
        self.assertEqual(regs.read(ctrl.ID), 0x42525801)
        self.assertEqual(regs.read(ctrl.THRESHOLD), 0x4000)
        self.assertEqual(regs.read(ctrl.SYNC_TIMEOUT), 0xC0)
        regs.write(ctrl.THRESHOLD, 0xFFFF_FFFF)
        self.assertEqual(regs.read(ctrl.THRESHOLD), 0xFF_FFFF)
        regs.write(ctrl.ID, 0)
        self.assertEqual(regs.read(ctrl.ID), 0x42525801)
        self.assertEqual(regs.read(0x3F), 0)

    def test_payload_bits_out_of_range(self):
        regs = ctrl.Registers()
        self.assertEqual(regs.payload_bits, 32)
        for value, taken in ((7, 56), (8, 8), (56, 56), (57, 56), (0, 56)):
            regs.write(ctrl.PAYLOAD_BITS, value)
            self.assertEqual(regs.payload_bits, taken)
            self.assertEqual(regs.read(ctrl.PAYLOAD_BITS), value)

    def test_lane_error_write_clears(self):
        regs = ctrl.Registers()
        regs.write(0x12, 0)
        self.assertEqual(regs.lane_error_clear, {2})


class Commands(unittest.TestCase):

    def setUp(self):
        self.detector = edet.EnergyDetector()
        self.unit = ctrl.Ctrl(self.detector)

    def test_packets_split(self):
        words = [0x0100_0002, 0x1234, 0x0200_0002, 0xFF00_0000]
        self.assertEqual(ctrl.packets(words), [[0x0100_0002, 0x1234], [0x0200_0002], [0xFF00_0000]])

    def test_write_then_read(self):
        self.assertEqual(self.unit.execute([0x0100_0002, 0x1234]), [])
        self.assertEqual(self.unit.execute([0x0200_0002]), [ctrl.register_record(2, 0x1234)])
        self.assertEqual(self.detector.threshold, 0x1234)

    def test_unknown_opcode(self):
        self.assertEqual(self.unit.execute([0xEE12_3456]), [ctrl.command_record(1, 0xEE, 0xEE12_3456)])

    def test_capture_refusals_and_release(self):
        self.assertEqual(self.unit.execute([0x0300_0001], aligned=False),
                         [ctrl.command_record(2, 3, 0x0300_0001)])
        self.assertEqual(self.unit.execute([0x0300_0001]), [])
        self.assertEqual(self.unit.execute([0x0300_0001]), [ctrl.command_record(2, 3, 0x0300_0001)])
        self.assertEqual(self.unit.execute([0x0410_0000]), [ctrl.command_record(2, 4, 0x0410_0000)])
        self.assertEqual(self.unit.execute([0x0500_0001]), [ctrl.command_record(2, 5, 0x0500_0001)])
        stream = [(n, n == 5, n) for n in range(600)]
        self.assertEqual(self.detector.groups(stream), [1])
        self.assertEqual(self.unit.capture_finished(1, True), ctrl.capture_record(1, 5))
        dump = self.unit.execute([0x0410_0000 | (2 << 9) | 1])
        self.assertEqual(dump, [ctrl.dump_record(1, 1, 5, [6, 7, 8])])
        self.assertEqual(self.unit.execute([0x0500_0001]), [])
        self.assertEqual(self.detector.state(1), edet.FREE)

    def test_groups(self):
        records = [ctrl.lane_event_record(1, 15, 0, 0), ctrl.register_record(0, 1),
                   ctrl.burst_report(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)]
        groups = ctrl.by_group(records)
        self.assertEqual([len(groups[k]) for k in ('burst', 'lane', 'command')], [1, 1, 1])


if __name__ == '__main__':
    unittest.main()
