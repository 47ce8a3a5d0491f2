import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from brx_model import viterbi  # noqa: E402


def soft_symbols(code, level=5):
    return [level if bit else -level for bit in code]


def payload_word(bits):
    word = 0
    for position, bit in enumerate(bits):
        word |= bit << (55 - position)
    return word


class EncoderTest(unittest.TestCase):

    def test_impulse_response(self):
        # a single 1 gives the two generators, newest tap first
        code = viterbi.encode([1] + [0] * 6)[:14]
        first = [code[2 * i] for i in range(7)]
        second = [code[2 * i + 1] for i in range(7)]
        self.assertEqual(first, [int(c) for c in format(0o171, '07b')])
        self.assertEqual(second, [int(c) for c in format(0o133, '07b')])

    def test_tail_returns_to_zero(self):
        bits = [1, 0, 1, 1, 0, 1, 1, 1]
        self.assertEqual(len(viterbi.encode(bits)), 2 * (len(bits) + 6))
        self.assertEqual(viterbi.encode([0] * 8), [0] * 28)


class DecoderTest(unittest.TestCase):

    def test_clean_bursts(self):
        rng = random.Random(3)
        for length in (8, 32, 56):
            bits = [rng.randint(0, 1) for _ in range(length)]
            soft = soft_symbols(viterbi.encode(bits))
            self.assertEqual(viterbi.decode(soft, length), payload_word(bits))

    def test_symbol_errors(self):
        rng = random.Random(4)
        for trial in range(20):
            bits = [rng.randint(0, 1) for _ in range(32)]
            soft = soft_symbols(viterbi.encode(bits))
            for position in rng.sample(range(len(soft)), 4):
                soft[position] = -soft[position]
            self.assertEqual(viterbi.decode(soft, 32), payload_word(bits), trial)

    def test_erasures_and_weak_values(self):
        rng = random.Random(5)
        bits = [rng.randint(0, 1) for _ in range(56)]
        soft = soft_symbols(viterbi.encode(bits), 3)
        for position in range(0, len(soft), 5):
            soft[position] = 0
        self.assertEqual(viterbi.decode(soft, 56), payload_word(bits))

    def test_too_many_errors_fail(self):
        bits = [1, 0] * 16
        soft = soft_symbols(viterbi.encode(bits))
        for position in range(0, 24):
            soft[position] = -soft[position]
        self.assertNotEqual(viterbi.decode(soft, 32), payload_word(bits))

    def test_metric_spread(self):
        # the modulo compare needs every candidate difference below 128
        rng = random.Random(6)
        worst = 0
        for trial in range(100):
            metrics = viterbi.start_metrics()
            for step in range(62):
                soft0 = rng.randint(-7, 7)
                soft1 = rng.randint(-7, 7)
                new = []
                for state in range(viterbi.STATES):
                    low = (state << 1) & 63
                    (a0, a1), (b0, b1) = viterbi.INCOMING[state]
                    c0 = metrics[low] + viterbi.cost(a0, soft0) + viterbi.cost(a1, soft1)
                    c1 = metrics[low | 1] + viterbi.cost(b0, soft0) + viterbi.cost(b1, soft1)
                    worst = max(worst, abs(c0 - c1))
                    new.append(min(c0, c1))
                metrics = new
        self.assertLess(worst, 128)

    def test_contexts_interleave(self):
        rng = random.Random(7)
        decoder = viterbi.Viterbi()
        payloads = [[rng.randint(0, 1) for _ in range(20)] for _ in range(4)]
        codes = [soft_symbols(viterbi.encode(bits)) for bits in payloads]
        for index in range(26):
            for context in (2, 0, 3, 1):
                decoder.step(context, index, codes[context][2 * index], codes[context][2 * index + 1])
        for context in range(4):
            self.assertEqual(decoder.traceback(context, 26, 20), payload_word(payloads[context]))


if __name__ == '__main__':
    unittest.main()
