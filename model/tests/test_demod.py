import os
import random
import sys
import unittest
from math import erf

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from brx_model import demod, viterbi  # noqa: E402

ACQ_DELAY = 561
GMSK_STEPS = 64


def gaussian_pulse():
    width = 2.0 * np.pi * 0.5 / np.sqrt(2.0 * np.log(2.0))
    time = (np.arange(3 * GMSK_STEPS) + 0.5) / GMSK_STEPS - 1.5
    pulse = np.array([erf(width * (t + 0.5)) - erf(width * (t - 0.5)) for t in time])
    return pulse / pulse.sum()


def modulation(symbols, preamble, gmsk, positions):
    """Modulation phase in cycles at fractional symbol positions."""
    count = preamble + len(symbols)
    if gmsk:
        levels = np.zeros(count)
        levels[preamble:] = demod.gmsk_levels(symbols)
        impulses = np.zeros(count * GMSK_STEPS)
        impulses[::GMSK_STEPS] = levels
        frequency = np.convolve(impulses, gaussian_pulse())[GMSK_STEPS:GMSK_STEPS + count * GMSK_STEPS]
        cycles = np.concatenate(([0.0], np.cumsum(frequency) * 0.25))
        return np.interp(positions * GMSK_STEPS, np.arange(len(cycles)), cycles)
    phases = np.zeros(count)
    phases[preamble:] = demod.psk_phases(symbols)
    index = np.clip(np.floor(positions).astype(np.int64), 0, count - 1)
    return phases[index]


class Burst:

    def __init__(self, payload, gmsk=False, channel=9, fft_bin=0, hypothesis=16, tag=5000,
                 start=-12, delay=0.0, amplitude=1500.0, noise=0.0, preamble=160, flips=(), seed=1,
                 rate_step=0x10):
        self.payload = payload
        self.channel = channel
        self.fft_bin = fft_bin & 0x1FF
        self.hypothesis = hypothesis
        self.tag = tag
        symbols = demod.burst_symbols(payload)
        for position in flips:
            symbols[16 + position] ^= 1
        count = preamble + len(symbols)
        self.length = start + int(np.ceil(delay)) + 4 * count
        n = np.arange(self.length)
        positions = (n - start - delay) / 4.0
        positions = np.clip(positions, 0.0, count - 1e-9)
        rng = np.random.default_rng(seed)
        rate = (hypothesis - 16) * rate_step
        carrier = (128.0 * demod.signed(self.fft_bin, 9) * n + rate * n * (n - 1) / 2.0) / 65536.0
        cycles = carrier + modulation(symbols, preamble, gmsk, positions) + rng.uniform()
        wave = amplitude * np.exp(2j * np.pi * cycles)
        wave += noise * (rng.normal(size=self.length) + 1j * rng.normal(size=self.length))
        self.real = np.clip(np.rint(wave.real), -32768, 32767).astype(np.int64)
        self.imag = np.clip(np.rint(wave.imag), -32768, 32767).astype(np.int64)

    def acq(self, reject=0):
        return dict(channel=self.channel, tag=self.tag, bin=self.fft_bin, hypothesis=self.hypothesis,
                    peak=0x1234, noise=0x56, reject=reject)

    def value(self, frame):
        n = frame - self.tag
        if 0 <= n < self.length:
            return int(self.real[n]), int(self.imag[n])
        return 0, 0


def payload_word(bits):
    return sum(bit << (55 - i) for i, bit in enumerate(bits))


def run(model, bursts, first, last, acq_frames=None, break_frame=None):
    """Step the model over frames; bursts start their acquisition ACQ_DELAY after the tag."""
    acq_frames = acq_frames or {}
    events = []
    for frame in range(first, last):
        if frame == break_frame:
            events += model.chan_break()
        acq = None
        if frame in acq_frames:
            burst = acq_frames[frame]
            acq = burst.acq(reject=int(burst.channel == 40))
        events += model.tick(frame, acq)
        for channel in sorted({burst.channel for burst in bursts}):
            real = imag = 0
            for burst in bursts:
                if burst.channel == channel:
                    r, i = burst.value(frame)
                    real += r
                    imag += i
            events += model.sample(frame, channel, real, imag)
    return events


def reports(events):
    return [event[1] for event in events if event[0] == 'report']


def payloads(events):
    return {event[1]: event[2] for event in events if event[0] == 'payload'}


class WaveformTest(unittest.TestCase):

    def test_sync_word_against_preamble(self):
        # zeros of the PSK preamble never bring a partial word within one bit
        for shift in range(1, 17):
            window = demod.SYNC_WORD >> shift
            self.assertGreaterEqual(bin(window ^ demod.SYNC_WORD).count('1'), 2)

    def test_cordic(self):
        for phase in (0, 1000, 16384, 30000, 40000, 65535):
            x, y = demod.derotate(10000, 0, phase)
            angle = np.angle(complex(x, y)) / (2 * np.pi) * 65536
            self.assertLess(abs(((angle + phase + 32768) % 65536) - 32768), 8)
            self.assertAlmostEqual(abs(complex(x, y)) / 10000, 1.6468, delta=0.002)

    def test_nco_closed_form(self):
        # the phase steps by the frequency, which steps by the rate
        for n in range(1, 300):
            step = (demod.nco_phase(n + 1, 37, 21, 16) - demod.nco_phase(n, 37, 21, 16)) & 0xFFFF
            self.assertEqual(step, (128 * 37 + 5 * 16 * n) & 0xFFFF)


class DemodulatorTest(unittest.TestCase):

    def decode_one(self, burst, payload_bits=None):
        model = demod.Demodulator(payload_bits=payload_bits or len(burst.payload))
        start = burst.tag + ACQ_DELAY - 1
        events = run(model, [burst], start, burst.tag + burst.length + 8, {start: burst})
        return reports(events), payloads(events)

    def check_decoded(self, burst, gmsk):
        found, data = self.decode_one(burst)
        self.assertEqual(len(found), 1)
        self.assertEqual(found[0].status, demod.DECODED)
        self.assertEqual(found[0].gmsk, gmsk)
        self.assertEqual(data[0], payload_word(burst.payload))

    def test_psk(self):
        rng = random.Random(11)
        for delay in (0.0, 1.0, 2.5, 3.25):
            bits = [rng.randint(0, 1) for _ in range(32)]
            self.check_decoded(Burst(bits, delay=delay, noise=60.0, seed=int(4 * delay)), 0)

    def test_gmsk(self):
        rng = random.Random(12)
        for delay in (0.0, 1.5, 3.0):
            bits = [rng.randint(0, 1) for _ in range(32)]
            self.check_decoded(Burst(bits, gmsk=True, delay=delay, noise=60.0, seed=5), 1)

    def test_frequency_and_rate(self):
        rng = random.Random(13)
        bits = [rng.randint(0, 1) for _ in range(56)]
        self.check_decoded(Burst(bits, fft_bin=-77, hypothesis=19, noise=40.0), 0)
        self.check_decoded(Burst(bits, gmsk=True, fft_bin=200, hypothesis=12, noise=40.0), 1)

    def test_end_frame(self):
        bits = [1, 0, 0, 1, 1, 0, 1, 0]
        burst = Burst(bits, start=-12, delay=0.0)
        found, _ = self.decode_one(burst)
        self.assertEqual(found[0].status, demod.DECODED)
        last_symbol_end = burst.tag - 12 + 4 * (160 + 16 + 2 * 14)
        self.assertLessEqual(abs(found[0].end_frame - last_symbol_end), 2)

    def test_symbol_errors(self):
        rng = random.Random(14)
        bits = [rng.randint(0, 1) for _ in range(32)]
        for gmsk in (False, True):
            burst = Burst(bits, gmsk=gmsk, noise=30.0, flips=(3, 20, 41, 60))
            self.check_decoded(burst, int(gmsk))

    def test_timeout(self):
        burst = Burst([1] * 8, preamble=400)
        model = demod.Demodulator(payload_bits=8, sync_timeout=20)
        start = burst.tag + ACQ_DELAY - 1
        found = reports(run(model, [burst], start, start + 200, {start: burst}))
        self.assertEqual([r.status for r in found], [demod.TIMEOUT])
        self.assertEqual(found[0].end_frame, start + 80)

    def test_interrupted(self):
        burst = Burst([1] * 8)
        model = demod.Demodulator(payload_bits=8)
        start = burst.tag + ACQ_DELAY - 1
        events = run(model, [burst], start, start + 40, {start: burst}, break_frame=start + 30)
        found = reports(events)
        self.assertEqual([r.status for r in found], [demod.INTERRUPTED])
        self.assertEqual(found[0].end_frame, start + 29)
        self.assertEqual(events[0], ('clear', burst.channel))

    def test_more_bursts_than_contexts(self):
        rng = random.Random(15)
        bursts = []
        acq_frames = {}
        for index, channel in enumerate((5, 20, 35, 50, 60, 5)):
            bits = [rng.randint(0, 1) for _ in range(24)]
            tag = 3000 + 48 * index + (700 if index == 5 else 0)
            burst = Burst(bits, gmsk=bool(index & 1), channel=channel, fft_bin=3 * index, tag=tag,
                          noise=50.0, seed=index)
            bursts.append(burst)
            acq_frames[tag + ACQ_DELAY - 1] = burst
        duplicate = Burst([0] * 24, channel=20, fft_bin=3 + 14, tag=3000 + 48 * 1 + 20)
        acq_frames[3100 + ACQ_DELAY] = duplicate
        rejected = Burst([0] * 24, channel=40, tag=3200)
        acq_frames[3250 + ACQ_DELAY] = rejected
        model = demod.Demodulator(payload_bits=24)
        events = run(model, bursts, 3000 + ACQ_DELAY - 1, 6000, acq_frames)
        found = reports(events)
        statuses = [(r.status, r.channel) for r in found]
        self.assertIn((demod.NO_CONTEXT, 60), statuses)
        self.assertIn((demod.DUPLICATE, 20), statuses)
        self.assertIn((demod.REJECTED, 40), statuses)
        decoded = [r for r in found if r.status == demod.DECODED]
        self.assertEqual(len(decoded), 5)
        clears = [event[1] for event in events if event[0] == 'clear']
        self.assertEqual(clears, [r.channel for r in found])
        # the last burst reuses a context freed by an earlier report
        last = [r for r in decoded if r.tag == bursts[5].tag][0]
        self.assertEqual(last.context, 0)


if __name__ == '__main__':
    unittest.main()
