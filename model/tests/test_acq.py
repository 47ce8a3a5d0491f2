import math
import multiprocessing
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

from brx_model import acq  # noqa: E402


def burst(rng, amplitude, bin_index, hypothesis, rate_step, sigma):
    n = np.arange(acq.POINTS)
    rate = (hypothesis - 16) * rate_step / 65536
    phase = bin_index * n / acq.POINTS + rate * n * (n - 1) / 2
    signal = amplitude * np.exp(2j * np.pi * phase)
    signal += sigma * (rng.normal(size=acq.POINTS) + 1j * rng.normal(size=acq.POINTS))
    real = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return real, imag


# noise-only statistics grid (Specification, False acquisitions)
RATE_STEPS = (1, 2, 5, 16, 40)
NOISE_LEVELS = (5.6, 20, 50, 200, 560, 1000)
# steps at which adjacent hypotheses are most correlated, for the neighbourhood term
CORRELATED_STEPS = (65535, 21845, 13107)
CORRELATED_NOISE = (20, 50, 1000)
FULL_SCALE_STEPS = (1, 16, 13107, 21845, 65535)
TRIALS = 1000
WORKERS = 8

# detection scan (Specification, Detection)
DETECTION_NOISE = 1000
DETECTION_BURSTS = 40
DETECTION_AMPLITUDES = tuple(range(200, 801, 25))


def grid_seed(step_index, noise_index):
    return 100 + 10 * step_index + noise_index


def parallel(function, tasks):
    # every task carries its own seed, so the results do not depend on the worker count
    workers = max(1, min(WORKERS, os.cpu_count() or 1, len(tasks)))
    with multiprocessing.Pool(workers) as pool:
        return pool.map(function, tasks, chunksize=1)


def noise_only(task):
    rate_step, sigma, seed = task
    rng = np.random.default_rng(seed)
    accepted = 0
    estimates = []
    hypotheses = []
    ratios = []
    for _ in range(TRIALS):
        real, imag = burst(rng, 0, 0, 16, rate_step, sigma)
        result = acq.acquire(real, imag, rate_step)
        accepted += not result['reject']
        estimates.append(result['noise'])
        hypotheses.append(result['hypothesis'])
        ratios.append(16384 * result['peak'] / max(result['noise_sum'], 1))
    # peak to mean, for the margin below the factor of 5
    return dict(accepted=accepted, noise_min=min(estimates), noise_max=max(estimates),
                hypothesis_max=max(hypotheses), ratio_max=max(ratios),
                above_4_5=sum(ratio > 4.5 for ratio in ratios))


def detections(task):
    # the same seed at every amplitude of a step, so only the amplitude changes
    rate_step, amplitude, seed = task
    rng = np.random.default_rng(seed)
    accepted = 0
    for _ in range(DETECTION_BURSTS):
        bin_index = int(rng.integers(512))
        hypothesis = int(rng.integers(32))
        real, imag = burst(rng, amplitude, bin_index, hypothesis, rate_step, DETECTION_NOISE)
        result = acq.acquire(real, imag, rate_step)
        found = (result['bin'], result['hypothesis']) == (bin_index, hypothesis)
        accepted += found and not result['reject']
    return accepted


def smallest_detected(counts):
    # lowest amplitude from which every amplitude of the scan is found and accepted every time
    smallest = None
    for amplitude in reversed(DETECTION_AMPLITUDES):
        if counts[amplitude] < DETECTION_BURSTS:
            break
        smallest = amplitude
    return smallest


def allowed_count(trials, rate, confidence):
    below = 0.0
    for count in range(trials + 1):
        below += math.comb(trials, count) * rate ** count * (1 - rate) ** (trials - count)
        if below >= confidence:
            return count
    return trials


def search_by_loops(grid):
    best = None
    total = 0
    for h in range(acq.HYPOTHESES):
        for k in range(acq.POINTS):
            total += int(grid[h][k])
            if best is None or grid[h][k] > grid[best[0]][best[1]]:
                best = (h, k)
    neighbourhood = 0
    for dh in (-1, 0, 1):
        for dk in (-1, 0, 1):
            h = best[0] + dh
            if 0 <= h < acq.HYPOTHESES:
                neighbourhood += int(grid[h][(best[1] + dk) % acq.POINTS])
    peak = int(grid[best[0]][best[1]])
    accepted = 16384 * peak > 5 * total + 32768 or 4096 * neighbourhood > 5 * total + 16384
    return best, peak, total, neighbourhood, not accepted


def crafted_grid(peak, total, hypothesis=13, bin_index=200):
    # the peak at (hypothesis, bin_index), the rest of the total spread over the other cells
    rest = total - peak
    cells = acq.HYPOTHESES * acq.POINTS - 1
    level, extra = divmod(rest, cells)
    assert 0 <= rest and level + (extra > 0) <= peak
    values = np.full(cells, level, dtype=np.int64)
    values[:extra] += 1
    grid = np.insert(values, hypothesis * acq.POINTS + bin_index, peak)
    return grid.reshape(acq.HYPOTHESES, acq.POINTS)


class Arithmetic(unittest.TestCase):

    def test_sine_table(self):
        self.assertEqual(acq.SINE[0], 0)
        self.assertEqual(acq.SINE[128], 32767)
        angle = np.arange(512)
        error = acq.sine(angle) - 32767 * np.sin(2 * np.pi * angle / 512)
        self.assertLessEqual(np.max(np.abs(error)), 0.5)
        error = acq.cosine(angle) - 32767 * np.cos(2 * np.pi * angle / 512)
        self.assertLessEqual(np.max(np.abs(error)), 0.5)

    def test_fft_against_floating_point(self):
        rng = np.random.default_rng(3)
        real = np.round(rng.normal(size=512) * 4000).astype(np.int64)
        imag = np.round(rng.normal(size=512) * 4000).astype(np.int64)
        out_real, out_imag = acq.fft_rows(real[None, :], imag[None, :])
        reference = np.fft.fft(real + 1j * imag) / 512
        self.assertLess(np.max(np.abs(out_real[0] + 1j * out_imag[0] - reference)), 3.0)

    def test_magnitude(self):
        self.assertEqual(acq.magnitude(np.array([-32768]), np.array([-32768]))[0], 45056)
        self.assertEqual(acq.magnitude(np.array([3]), np.array([-8]))[0], 8 + 1)
        self.assertEqual(acq.magnitude(np.array([0]), np.array([0]))[0], 0)

    def test_full_scale_saturates(self):
        real = np.full(512, 32767, dtype=np.int64)
        imag = np.full(512, -32768, dtype=np.int64)
        result = acq.acquire(real, imag, 16)
        self.assertLessEqual(result['peak'], 45056)

    def test_grid_cycles(self):
        self.assertEqual(acq.grid_cycles(1), 100488)
        self.assertEqual(acq.grid_cycles(2), 58792)
        self.assertEqual(acq.grid_cycles(3), 45762)
        self.assertGreater(acq.grid_cycles(1), 80000)
        self.assertLess(acq.grid_cycles(2), 48 * 1536)


class PeakSearch(unittest.TestCase):

    def test_matches_loops(self):
        rng = np.random.default_rng(11)
        grid = rng.integers(0, 40, size=(32, 512))
        grid[0, 0] = 80
        # a mean near 19.5 puts the threshold near 99.5
        for value, rejected in ((90, True), (110, False)):
            grid[31, 511] = value
            result = acq.peak_search(grid)
            best, peak, total, neighbourhood, reject = search_by_loops(grid.tolist())
            self.assertEqual((result['hypothesis'], result['bin']), best)
            self.assertEqual((result['peak'], result['noise_sum'], result['neighbourhood']), (peak, total, neighbourhood))
            self.assertEqual(result['noise'], total >> 14)
            self.assertEqual(result['reject'], reject)
            self.assertEqual(result['reject'], rejected)

    def test_tie_takes_lowest_hypothesis_then_bin(self):
        grid = np.zeros((32, 512), dtype=np.int64)
        grid[7, 300] = 50
        grid[7, 20] = 50
        grid[9, 5] = 50
        result = acq.peak_search(grid)
        self.assertEqual((result['hypothesis'], result['bin']), (7, 20))

    def test_edges(self):
        # strong neighbours must not move the peak or change the decision
        for hypothesis, bin_index in ((0, 0), (31, 511), (0, 511), (31, 0), (1, 256), (2, 256)):
            grid = np.ones((32, 512), dtype=np.int64)
            grid[hypothesis, bin_index] = 100
            neighbours = 0
            for dh in (-1, 0, 1):
                for dk in (-1, 0, 1):
                    h = hypothesis + dh
                    if 0 <= h < 32 and (dh or dk):
                        grid[h, (bin_index + dk) % 512] = 99
                        neighbours += 1
            result = acq.peak_search(grid)
            self.assertEqual((result['hypothesis'], result['bin']), (hypothesis, bin_index))
            self.assertEqual(result['peak'], 100)
            self.assertEqual(result['noise_sum'], 16384 + 99 + 98 * neighbours)
            self.assertFalse(result['reject'])

    def test_zero_grid(self):
        result = acq.peak_search(np.zeros((32, 512), dtype=np.int64))
        self.assertEqual((result['hypothesis'], result['bin'], result['peak']), (0, 0, 0))
        self.assertTrue(result['reject'])

    def test_reject_boundary(self):
        # 16,384 x 7 == 5 x 16,384 + 32,768 and 16,384 x 45,052 == 5 x 147,619,840 + 32,768
        for peak, total in ((7, 16384), (45052, 147619840)):
            result = acq.peak_search(crafted_grid(peak, total))
            self.assertEqual((result['hypothesis'], result['bin']), (13, 200))
            self.assertEqual((result['peak'], result['noise_sum']), (peak, total))
            self.assertEqual(16384 * peak, 5 * total + 32768)
            self.assertTrue(result['reject'])

            # one LSB more on the peak, or one less on the rest of the grid
            result = acq.peak_search(crafted_grid(peak + 1, total + 1))
            self.assertEqual(result['peak'], peak + 1)
            self.assertFalse(result['reject'])
            result = acq.peak_search(crafted_grid(peak, total - 1))
            self.assertEqual(result['noise_sum'], total - 1)
            self.assertFalse(result['reject'])

    def test_offset_alone(self):
        # with S = 13,107 the peak of 6 clears the rule by 1 in the 33-bit comparison
        result = acq.peak_search(crafted_grid(6, 13107))
        self.assertEqual(16384 * 6 - (5 * 13107 + 32768), 1)
        self.assertFalse(result['reject'])
        result = acq.peak_search(crafted_grid(2, 2))
        self.assertEqual(result['noise_sum'], 2)
        self.assertTrue(result['reject'])
        result = acq.peak_search(crafted_grid(3, 3))
        self.assertFalse(result['reject'])

    def test_estimate_zero_uses_sum(self):
        # S below 16,384 gives a noise field of 0, and the decision still follows S
        grid = np.zeros((32, 512), dtype=np.int64)
        grid.flat[:8000] = 1
        result = acq.peak_search(grid)
        self.assertEqual((result['noise'], result['peak']), (0, 1))
        self.assertTrue(result['reject'])
        grid[20, 300] = 5
        result = acq.peak_search(grid)
        self.assertEqual((result['noise'], result['peak']), (0, 5))
        self.assertFalse(result['reject'])
        grid.flat[8000:16000] = 1
        grid[20, 300] = 5
        result = acq.peak_search(grid)
        self.assertEqual((result['noise'], result['peak'], result['noise_sum']), (0, 5, 16004))
        self.assertTrue(result['reject'])


    def test_neighbourhood_boundary(self):
        # 4,096 x 224 == 5 x 180,224 + 16,384: the neighbourhood term decides alone, since the
        # peak of 32 stays under 5 times the mean plus 2; one LSB less on the grid accepts
        for total, rejected in ((180224, True), (180223, False)):
            grid = np.zeros((32, 512), dtype=np.int64)
            grid[9:12, 99:102] = 24
            grid[10, 100] = 32
            far = np.ones((32, 512), dtype=bool)
            far[8:13, 98:103] = False
            level, extra = divmod(total - 224, int(far.sum()))
            values = np.full(int(far.sum()), level, dtype=np.int64)
            values[:extra] += 1
            grid[far] = values
            result = acq.peak_search(grid)
            self.assertEqual((result['hypothesis'], result['bin'], result['peak']), (10, 100, 32))
            self.assertEqual((result['neighbourhood'], result['noise_sum']), (224, total))
            self.assertLessEqual(16384 * 32, 5 * total + 32768)
            self.assertEqual(result['reject'], rejected)

class Acquire(unittest.TestCase):

    def check_found(self, bin_index, hypothesis, rate_step=16, seed=1):
        rng = np.random.default_rng(seed)
        real, imag = burst(rng, 2000, bin_index, hypothesis, rate_step, 1000)
        result = acq.acquire(real, imag, rate_step)
        self.assertEqual((result['bin'], result['hypothesis']), (bin_index, hypothesis))
        self.assertFalse(result['reject'])
        return result

    def test_tone_with_chirp(self):
        self.check_found(137, 21)
        self.check_found(400, 9, rate_step=40, seed=2)

    def test_hypothesis_zero(self):
        self.check_found(0, 0, seed=3)

    def test_hypothesis_31(self):
        self.check_found(511, 31, seed=4)

    def test_pair_boundary(self):
        self.check_found(255, 1, seed=5)
        self.check_found(256, 2, seed=6)

    def test_noise_only_rejected(self):
        rng = np.random.default_rng(8)
        real, imag = burst(rng, 0, 0, 16, 16, 1000)
        self.assertTrue(acq.acquire(real, imag, 16)['reject'])

    def test_time(self):
        import time
        rng = np.random.default_rng(9)
        real, imag = burst(rng, 500, 3, 3, 16, 1000)
        start = time.perf_counter()
        acq.acquire(real, imag, 16)
        self.assertLess(time.perf_counter() - start, 0.5)


class NoiseStatistics(unittest.TestCase):

    # a count above 18 of 1,000 shows a rate over 1% at 99% confidence
    RATE = 0.01
    CONFIDENCE = 0.99
    FULL_SCALE = 20000
    STEP_ZERO_SEED = 300

    @classmethod
    def setUpClass(cls):
        cls.allowed = allowed_count(TRIALS, cls.RATE, cls.CONFIDENCE)
        grid = [(rate_step, sigma, grid_seed(i, j))
                for i, rate_step in enumerate(RATE_STEPS) for j, sigma in enumerate(NOISE_LEVELS)]
        full_scale = [(rate_step, cls.FULL_SCALE, 200 + i) for i, rate_step in enumerate(FULL_SCALE_STEPS)]
        step_zero = [(0, 1000, cls.STEP_ZERO_SEED)]
        correlated = [(rate_step, sigma, 500 + 10 * i + j)
                      for i, rate_step in enumerate(CORRELATED_STEPS) for j, sigma in enumerate(CORRELATED_NOISE)]
        tasks = grid + full_scale + step_zero + correlated
        cls.correlated = correlated
        cls.results = dict(zip(tasks, parallel(noise_only, tasks)))
        cls.grid = grid
        cls.full_scale = full_scale
        cls.step_zero = step_zero[0]

    def table(self, tasks):
        rows = []
        for step, sigma, seed in tasks:
            result = self.results[(step, sigma, seed)]
            rows.append(f"step {step} noise {sigma}: {result['accepted']}, "
                        f"peak/mean up to {result['ratio_max']:.2f}, above 4.5 in {result['above_4_5']}")
        return "; ".join(rows)

    def check_rate(self, tasks):
        for task in tasks:
            with self.subTest(rate_step=task[0], sigma=task[1], seed=task[2]):
                accepted = self.results[task]['accepted']
                message = f"{accepted} of {TRIALS} accepted ({self.table(tasks)})"
                self.assertLessEqual(accepted, self.allowed, message)

    def test_allowed_count(self):
        self.assertEqual(self.allowed, 18)

    def test_noise_rarely_accepted(self):
        self.check_rate(self.grid)

    def test_correlated_steps(self):
        self.check_rate(self.correlated)

    def test_estimate_zero(self):
        # 5.6 LSB gives a noise field of 0 in every snapshot, and the rule still rejects
        lowest = [task for task in self.grid if task[1] == NOISE_LEVELS[0]]
        for task in lowest:
            self.assertEqual(self.results[task]['noise_max'], 0)
        self.check_rate(lowest)

    def test_full_scale_noise(self):
        for task in self.full_scale:
            self.assertGreater(self.results[task]['noise_min'], 900)
        self.check_rate(self.full_scale)

    def test_rate_step_zero(self):
        rng = np.random.default_rng(self.STEP_ZERO_SEED + 1)
        real, imag = burst(rng, 0, 0, 16, 0, 1000)
        grid = acq.magnitudes(real, imag, 0)
        self.assertTrue(np.array_equal(grid, np.broadcast_to(grid[0], grid.shape)))
        self.assertEqual(acq.peak_search(grid)['hypothesis'], 0)

        # an unchirped burst at any hypothesis is found at its bin and hypothesis 0
        real, imag = burst(rng, 800, 345, 16, 0, 1000)
        result = acq.acquire(real, imag, 0)
        self.assertEqual((result['bin'], result['hypothesis']), (345, 0))
        self.assertFalse(result['reject'])

        self.assertEqual(self.results[self.step_zero]['hypothesis_max'], 0)
        self.check_rate([self.step_zero])


def off_grid(task):
    # bursts half a rate step and half a bin off the grid, found anywhere and accepted
    rate_step, amplitude, seed = task
    rng = np.random.default_rng(seed)
    accepted = 0
    for _ in range(DETECTION_BURSTS):
        bin_index = int(rng.integers(512)) + 0.5
        hypothesis = int(rng.integers(2, 30)) + 0.5
        real, imag = burst(rng, amplitude, bin_index, hypothesis, rate_step, DETECTION_NOISE)
        accepted += not acq.acquire(real, imag, rate_step)['reject']
    return accepted


class OffGrid(unittest.TestCase):

    AMPLITUDES = (1000, 1500, 2000, 3000)
    SEED = 600

    def test_half_step_half_bin(self):
        tasks = [(16, amplitude, self.SEED) for amplitude in self.AMPLITUDES]
        counts = dict(zip(self.AMPLITUDES, parallel(off_grid, tasks)))
        self.assertEqual(counts[3000], DETECTION_BURSTS, f"accepted of 40 at RATE_STEP 16: {counts}")


class Detection(unittest.TestCase):

    LIMIT = 800

    @classmethod
    def setUpClass(cls):
        tasks = [(rate_step, amplitude, 400 + i)
                 for i, rate_step in enumerate(RATE_STEPS) for amplitude in DETECTION_AMPLITUDES]
        counts = parallel(detections, tasks)
        cls.counts = {rate_step: {} for rate_step in RATE_STEPS}
        for (rate_step, amplitude, _), count in zip(tasks, counts):
            cls.counts[rate_step][amplitude] = count
        cls.smallest = {rate_step: smallest_detected(cls.counts[rate_step]) for rate_step in RATE_STEPS}

    def test_strong_bursts_accepted(self):
        rng = np.random.default_rng(22)
        accepted = 0
        for _ in range(40):
            bin_index = int(rng.integers(512))
            hypothesis = int(rng.integers(32))
            real, imag = burst(rng, 800, bin_index, hypothesis, 16, 1000)
            result = acq.acquire(real, imag, 16)
            found = (result['bin'], result['hypothesis']) == (bin_index, hypothesis)
            accepted += found and not result['reject']
        self.assertEqual(accepted, 40)

    def test_smallest_detected(self):
        message = f"smallest amplitude found and accepted 40 of 40: {self.smallest}"
        self.assertIsNotNone(self.smallest[16], message)
        self.assertLessEqual(self.smallest[16], self.LIMIT, message)
        for rate_step in RATE_STEPS:
            with self.subTest(rate_step=rate_step):
                # the scan must start below the figure to measure it
                self.assertIsNotNone(self.smallest[rate_step], message)
                self.assertGreater(self.smallest[rate_step], DETECTION_AMPLITUDES[0], message)


if __name__ == '__main__':
    unittest.main()
