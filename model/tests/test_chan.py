import unittest

import numpy as np

from brx_model import chan

SPACING = 80e6 / 32 / 64


def tone_groups(channel, offset, frames, amplitude=300.0, noise=0.0, seed=1):
    signed = channel - 64 if channel >= 32 else channel
    frequency = 20e6 + (signed + offset) * SPACING
    n = np.arange(frames * 1024)
    x = amplitude * np.cos(2 * np.pi * frequency / 80e6 * n + 0.3)
    if noise:
        x = x + np.random.default_rng(seed).normal(0.0, noise, len(x))
    x = np.clip(np.rint(x), -2048, 2047).astype(np.int64)
    containers = (x & 0xFFF) << 4
    return (containers[0::2] << 16) | containers[1::2]


def magnitudes(real, imag):
    return np.hypot(real.astype(float), imag.astype(float))


class ChannelPlacement(unittest.TestCase):

    def test_centre_tone_lands_in_its_channel(self):
        for channel in (0, 5, 17, 31, 33, 40, 63):
            real, imag, _ = chan.run(tone_groups(channel, 0.0, 20))
            level = magnitudes(real[-1], imag[-1])
            self.assertEqual(int(np.argmax(level)), channel)
            others = np.delete(level, channel)
            self.assertLess(others.max(), level[channel] / 300.0, f"channel {channel}")

    def test_centre_tone_phase_is_steady(self):
        for channel in (5, 6, 40):
            real, imag, _ = chan.run(tone_groups(channel, 0.0, 24), first_time_frame=7)
            phase = np.angle(real[16:, channel] + 1j * imag[16:, channel])
            self.assertLess(np.ptp(phase), 0.01, f"channel {channel}")

    def test_offset_turns_forward(self):
        real, imag, _ = chan.run(tone_groups(9, 0.25, 24))
        turn = np.angle((real[17:, 9] + 1j * imag[17:, 9]) * np.conj(real[16:-1, 9] + 1j * imag[16:-1, 9]))
        expected = 2 * np.pi * 0.25 * SPACING / 78125.0
        self.assertTrue(np.allclose(turn, expected, atol=0.02))

    def test_edge_tone_shows_in_both_neighbours_only(self):
        for channel in (5, 44):
            real, imag, _ = chan.run(tone_groups(channel, 0.5, 20))
            level = magnitudes(real[-1], imag[-1])
            upper = (channel + 1) % 64
            ratio = level[channel] / level[upper]
            self.assertTrue(0.9 < ratio < 1.1, f"channel {channel} ratio {ratio}")
            others = np.delete(level, [channel, upper])
            self.assertLess(others.max(), level[channel] / 300.0, f"channel {channel}")

    def test_centre_gain(self):
        real, imag, _ = chan.run(tone_groups(5, 0.0, 20, amplitude=100.0))
        level = magnitudes(real[-1], imag[-1])[5]
        self.assertAlmostEqual(level / 100.0, 62.1, delta=0.5)

    def test_noise_level(self):
        real, imag, _ = chan.run(tone_groups(5, 0.0, 60, amplitude=0.0, noise=4.0))
        self.assertAlmostEqual(real[20:].std(), 5.6, delta=0.3)
        self.assertAlmostEqual(imag[20:].std(), 5.6, delta=0.3)


class Arithmetic(unittest.TestCase):

    def test_fft_matches_dft(self):
        rng = np.random.default_rng(3)
        real = rng.integers(-8000, 8000, 64)
        imag = rng.integers(-8000, 8000, 64)
        out_real, out_imag = chan.fft64(real, imag)
        exact = np.fft.ifft(real + 1j * imag)
        self.assertLess(np.abs(out_real + 1j * out_imag - exact).max(), 3.0)

    def test_fft_saturates(self):
        real = np.full(64, -32768)
        real[1::2] = 32767
        out_real, out_imag = chan.fft64(real, np.full(64, 32767))
        self.assertTrue((np.abs(out_real) <= 32768).all())
        self.assertTrue((np.abs(out_imag) <= 32768).all())

    def test_cic_stays_within_16_bits(self):
        # worst case for I: +2047 where the mix keeps the sign, -2048 where it flips
        x = np.zeros(1024 * 8, dtype=np.int64)
        x[0::4] = 2047
        x[2::4] = -2048
        containers = (x & 0xFFF) << 4
        groups = (containers[0::2] << 16) | containers[1::2]
        channelizer = chan.Channelizer()
        peaks = []
        for index in range(8):
            channelizer.frame(groups[index * 512:(index + 1) * 512], index)
            peaks.append(channelizer.last_decimated.max())
        self.assertEqual(max(peaks), 32760)

    def test_coefficients(self):
        h = chan.COEFFICIENTS
        self.assertEqual(len(h), 512)
        self.assertEqual(int(h.max()), 32767)
        self.assertTrue((h == h[::-1]).all())
        branches = h.reshape(8, 64).sum(axis=0)
        self.assertEqual((int(branches.min()), int(branches.max())), (32769, 32786))


class Energy(unittest.TestCase):

    def test_energy_settles(self):
        channelizer = chan.Channelizer()
        groups = tone_groups(12, 0.0, 120)
        history = []
        for index in range(120):
            real, imag, energy = channelizer.frame(groups[index * 512:(index + 1) * 512], index)
            history.append(energy[12])
        power = min((int(real[12]) ** 2 + int(imag[12]) ** 2) >> 7, (1 << 24) - 1)
        self.assertTrue(0 <= power - history[-1] <= 7)
        # time constant of about 8 frames once the tone has filled the bank
        start = history[20]
        gap = power - start
        after_eight = history[28]
        self.assertAlmostEqual((power - after_eight) / gap, (7 / 8) ** 8, delta=0.05)

    def test_energy_update_rule(self):
        channelizer = chan.Channelizer()
        groups = tone_groups(3, 0.1, 30, noise=20.0)
        previous = np.zeros(64, dtype=np.int64)
        for index in range(30):
            real, imag, energy = channelizer.frame(groups[index * 512:(index + 1) * 512], index)
            power = np.minimum((real * real + imag * imag) >> 7, (1 << 24) - 1)
            expected = previous + ((power - previous) >> 3)
            self.assertTrue((energy == expected).all())
            self.assertTrue((energy >= 0).all() and (energy < (1 << 24)).all())
            previous = energy

    def test_clear(self):
        channelizer = chan.Channelizer()
        groups = tone_groups(7, 0.0, 4)
        for index in range(2):
            channelizer.frame(groups[index * 512:(index + 1) * 512], index)
        channelizer.clear()
        fresh = chan.Channelizer()
        first = channelizer.frame(groups[1024:1536], 2)
        second = fresh.frame(groups[1024:1536], 2)
        for a, b in zip(first, second):
            self.assertTrue((a == b).all())


if __name__ == "__main__":
    unittest.main()
