diff --git a/model/brx_model/acq.py b/model/brx_model/acq.py
index fa16246..67584fd 100644
--- a/model/brx_model/acq.py
+++ b/model/brx_model/acq.py
@@ -3,7 +3,12 @@ import numpy as np
 HYPOTHESES = 32
 POINTS = 512
 QUARTER = 128
-REJECT_FACTOR = 16
+# reject rule (Specification, False acquisitions), against the grid's magnitude sum S:
+# accepted when 16,384 x peak > 5 S + 32,768 or 4,096 x neighbourhood > 5 S + 16,384
+PEAK_FACTOR = 5
+PEAK_OFFSET = 2
+NEIGHBOURHOOD_FACTOR = 20
+NEIGHBOURHOOD_OFFSET = 4
 CYCLE_LIMIT = 1 << 20
 
 # pipeline latencies of the RTL, read request to write request
@@ -136,10 +141,13 @@ def peak_search(grid):
     # argmax keeps the first maximum in hypothesis, then bin order
     best = int(np.argmax(grid))
     hypothesis, bin_index = divmod(best, POINTS)
-    noise = int(grid.sum()) >> 14
+    noise_sum = int(grid.sum())
+    peak = int(grid[hypothesis, bin_index])
     total = int(neighbourhood[hypothesis, bin_index])
-    return dict(bin=bin_index, hypothesis=hypothesis, peak=int(grid[hypothesis, bin_index]),
-                noise=noise, neighbourhood=total, reject=total <= REJECT_FACTOR * noise)
+    peak_strong = (peak << 14) > PEAK_FACTOR * noise_sum + (PEAK_OFFSET << 14)
+    neighbourhood_strong = (total << 14) > NEIGHBOURHOOD_FACTOR * noise_sum + (NEIGHBOURHOOD_OFFSET << 14)
+    return dict(bin=bin_index, hypothesis=hypothesis, peak=peak, noise=noise_sum >> 14,
+                noise_sum=noise_sum, neighbourhood=total, reject=not (peak_strong or neighbourhood_strong))
 
 
 def acquire(snapshot_i, snapshot_q, rate_step, pipes=2):
diff --git a/model/brx_model/cases.py b/model/brx_model/cases.py
index e738ab0..ce6e7a0 100644
--- a/model/brx_model/cases.py
+++ b/model/brx_model/cases.py
@@ -256,6 +256,29 @@ def errors():
                 ppm_centi=6000, payload_bits=payload, seed=104)
 
 
+def acq_threshold():
+    weak_channel = 9
+    noise_channel = 49
+    enable = at(17)
+
+    # A burst this weak and the channel noise never reach the detector's threshold, so a
+    # tone pulse on both channels raises their energies with detection off. Detection is
+    # enabled once the channelizer's history holds no pulse sample, so both captures
+    # start after it and the noise channel's snapshot holds noise alone.
+    pulses = [tx.Tone(tx.channel_frequency(channel), 20.0, 0, 3 * FRAME)
+              for channel in (weak_channel, noise_channel)]
+    weak = burst(1, 2000, weak_channel, 8, 188, rate=1, amplitude=0.09, rate_step=1)
+
+    commands = write(0, ctrl.RATE_STEP, 1) + write(0, ctrl.THRESHOLD, 150)
+    commands += write(0, ctrl.SYNC_TIMEOUT, 2)
+    commands += write(enable, ctrl.CONTROL, 1) + write(enable + 3 * FRAME, ctrl.CONTROL, 0)
+
+    # lands in the first round of the weak burst's grid, so only the next grid uses it
+    commands += write(at(535), ctrl.RATE_STEP, 2)
+    return Case("acq_threshold", 629, bursts=[weak], tones=pulses, commands=commands, skews=(2, 0, 4, 1),
+                ppm_centi=-2500, payload_bits=8, seed=188)
+
+
 def all_cases():
     return [
         workload(),
@@ -270,6 +293,7 @@ def all_cases():
         reset_lane2(),
         psk_gmsk_edge(),
         errors(),
+        acq_threshold(),
     ]
 
 
diff --git a/model/tests/test_acq.py b/model/tests/test_acq.py
index 6c0ca92..3fa87b9 100644
--- a/model/tests/test_acq.py
+++ b/model/tests/test_acq.py
@@ -1,4 +1,5 @@
 import math
+import multiprocessing
 import os
 import sys
 import unittest
@@ -21,15 +22,78 @@ def burst(rng, amplitude, bin_index, hypothesis, rate_step, sigma):
     return real, imag
 
 
-def false_acceptances(trials, sigma, rate_step, seed):
+# noise-only statistics grid (Specification, False acquisitions)
+RATE_STEPS = (1, 2, 5, 16, 40)
+NOISE_LEVELS = (5.6, 20, 50, 200, 560, 1000)
+# steps at which adjacent hypotheses are most correlated, for the neighbourhood term
+CORRELATED_STEPS = (65535, 21845, 13107)
+CORRELATED_NOISE = (20, 50, 1000)
+FULL_SCALE_STEPS = (1, 16, 13107, 21845, 65535)
+TRIALS = 1000
+WORKERS = 8
+
+# detection scan (Specification, Detection)
+DETECTION_NOISE = 1000
+DETECTION_BURSTS = 40
+DETECTION_AMPLITUDES = tuple(range(200, 801, 25))
+
+
+def grid_seed(step_index, noise_index):
+    return 100 + 10 * step_index + noise_index
+
+
+def parallel(function, tasks):
+    # every task carries its own seed, so the results do not depend on the worker count
+    workers = max(1, min(WORKERS, os.cpu_count() or 1, len(tasks)))
+    with multiprocessing.Pool(workers) as pool:
+        return pool.map(function, tasks, chunksize=1)
+
+
+def noise_only(task):
+    rate_step, sigma, seed = task
     rng = np.random.default_rng(seed)
     accepted = 0
-    for _ in range(trials):
+    estimates = []
+    hypotheses = []
+    ratios = []
+    for _ in range(TRIALS):
         real, imag = burst(rng, 0, 0, 16, rate_step, sigma)
-        accepted += not acq.acquire(real, imag, rate_step)['reject']
+        result = acq.acquire(real, imag, rate_step)
+        accepted += not result['reject']
+        estimates.append(result['noise'])
+        hypotheses.append(result['hypothesis'])
+        ratios.append(16384 * result['peak'] / max(result['noise_sum'], 1))
+    # peak to mean, for the margin below the factor of 5
+    return dict(accepted=accepted, noise_min=min(estimates), noise_max=max(estimates),
+                hypothesis_max=max(hypotheses), ratio_max=max(ratios),
+                above_4_5=sum(ratio > 4.5 for ratio in ratios))
+
+
+def detections(task):
+    # the same seed at every amplitude of a step, so only the amplitude changes
+    rate_step, amplitude, seed = task
+    rng = np.random.default_rng(seed)
+    accepted = 0
+    for _ in range(DETECTION_BURSTS):
+        bin_index = int(rng.integers(512))
+        hypothesis = int(rng.integers(32))
+        real, imag = burst(rng, amplitude, bin_index, hypothesis, rate_step, DETECTION_NOISE)
+        result = acq.acquire(real, imag, rate_step)
+        found = (result['bin'], result['hypothesis']) == (bin_index, hypothesis)
+        accepted += found and not result['reject']
     return accepted
 
 
+def smallest_detected(counts):
+    # lowest amplitude from which every amplitude of the scan is found and accepted every time
+    smallest = None
+    for amplitude in reversed(DETECTION_AMPLITUDES):
+        if counts[amplitude] < DETECTION_BURSTS:
+            break
+        smallest = amplitude
+    return smallest
+
+
 def allowed_count(trials, rate, confidence):
     below = 0.0
     for count in range(trials + 1):
@@ -44,14 +108,30 @@ def search_by_loops(grid):
     total = 0
     for h in range(acq.HYPOTHESES):
         for k in range(acq.POINTS):
+            total += int(grid[h][k])
             if best is None or grid[h][k] > grid[best[0]][best[1]]:
                 best = (h, k)
+    neighbourhood = 0
     for dh in (-1, 0, 1):
         for dk in (-1, 0, 1):
             h = best[0] + dh
             if 0 <= h < acq.HYPOTHESES:
-                total += int(grid[h][(best[1] + dk) % acq.POINTS])
-    return best, total
+                neighbourhood += int(grid[h][(best[1] + dk) % acq.POINTS])
+    peak = int(grid[best[0]][best[1]])
+    accepted = 16384 * peak > 5 * total + 32768 or 4096 * neighbourhood > 5 * total + 16384
+    return best, peak, total, neighbourhood, not accepted
+
+
+def crafted_grid(peak, total, hypothesis=13, bin_index=200):
+    # the peak at (hypothesis, bin_index), the rest of the total spread over the other cells
+    rest = total - peak
+    cells = acq.HYPOTHESES * acq.POINTS - 1
+    level, extra = divmod(rest, cells)
+    assert 0 <= rest and level + (extra > 0) <= peak
+    values = np.full(cells, level, dtype=np.int64)
+    values[:extra] += 1
+    grid = np.insert(values, hypothesis * acq.POINTS + bin_index, peak)
+    return grid.reshape(acq.HYPOTHESES, acq.POINTS)
 
 
 class Arithmetic(unittest.TestCase):
@@ -97,12 +177,17 @@ class PeakSearch(unittest.TestCase):
     def test_matches_loops(self):
         rng = np.random.default_rng(11)
         grid = rng.integers(0, 40, size=(32, 512))
-        grid[31, 511] = 90
         grid[0, 0] = 80
-        result = acq.peak_search(grid)
-        best, total = search_by_loops(grid.tolist())
-        self.assertEqual((result['hypothesis'], result['bin']), best)
-        self.assertEqual(result['neighbourhood'], total)
+        # a mean near 19.5 puts the threshold near 99.5
+        for value, rejected in ((90, True), (110, False)):
+            grid[31, 511] = value
+            result = acq.peak_search(grid)
+            best, peak, total, neighbourhood, reject = search_by_loops(grid.tolist())
+            self.assertEqual((result['hypothesis'], result['bin']), best)
+            self.assertEqual((result['peak'], result['noise_sum'], result['neighbourhood']), (peak, total, neighbourhood))
+            self.assertEqual(result['noise'], total >> 14)
+            self.assertEqual(result['reject'], reject)
+            self.assertEqual(result['reject'], rejected)
 
     def test_tie_takes_lowest_hypothesis_then_bin(self):
         grid = np.zeros((32, 512), dtype=np.int64)
@@ -113,24 +198,92 @@ class PeakSearch(unittest.TestCase):
         self.assertEqual((result['hypothesis'], result['bin']), (7, 20))
 
     def test_edges(self):
+        # strong neighbours must not move the peak or change the decision
         for hypothesis, bin_index in ((0, 0), (31, 511), (0, 511), (31, 0), (1, 256), (2, 256)):
             grid = np.ones((32, 512), dtype=np.int64)
             grid[hypothesis, bin_index] = 100
+            neighbours = 0
             for dh in (-1, 0, 1):
                 for dk in (-1, 0, 1):
                     h = hypothesis + dh
                     if 0 <= h < 32 and (dh or dk):
-                        grid[h, (bin_index + dk) % 512] = 10
-            rows = 3 - (hypothesis in (0, 31))
+                        grid[h, (bin_index + dk) % 512] = 99
+                        neighbours += 1
             result = acq.peak_search(grid)
             self.assertEqual((result['hypothesis'], result['bin']), (hypothesis, bin_index))
-            self.assertEqual(result['neighbourhood'], 100 + 10 * (3 * rows - 1))
+            self.assertEqual(result['peak'], 100)
+            self.assertEqual(result['noise_sum'], 16384 + 99 + 98 * neighbours)
+            self.assertFalse(result['reject'])
 
     def test_zero_grid(self):
         result = acq.peak_search(np.zeros((32, 512), dtype=np.int64))
         self.assertEqual((result['hypothesis'], result['bin'], result['peak']), (0, 0, 0))
         self.assertTrue(result['reject'])
 
+    def test_reject_boundary(self):
+        # 16,384 x 7 == 5 x 16,384 + 32,768 and 16,384 x 45,052 == 5 x 147,619,840 + 32,768
+        for peak, total in ((7, 16384), (45052, 147619840)):
+            result = acq.peak_search(crafted_grid(peak, total))
+            self.assertEqual((result['hypothesis'], result['bin']), (13, 200))
+            self.assertEqual((result['peak'], result['noise_sum']), (peak, total))
+            self.assertEqual(16384 * peak, 5 * total + 32768)
+            self.assertTrue(result['reject'])
+
+            # one LSB more on the peak, or one less on the rest of the grid
+            result = acq.peak_search(crafted_grid(peak + 1, total + 1))
+            self.assertEqual(result['peak'], peak + 1)
+            self.assertFalse(result['reject'])
+            result = acq.peak_search(crafted_grid(peak, total - 1))
+            self.assertEqual(result['noise_sum'], total - 1)
+            self.assertFalse(result['reject'])
+
+    def test_offset_alone(self):
+        # with S = 13,107 the peak of 6 clears the rule by 1 in the 33-bit comparison
+        result = acq.peak_search(crafted_grid(6, 13107))
+        self.assertEqual(16384 * 6 - (5 * 13107 + 32768), 1)
+        self.assertFalse(result['reject'])
+        result = acq.peak_search(crafted_grid(2, 2))
+        self.assertEqual(result['noise_sum'], 2)
+        self.assertTrue(result['reject'])
+        result = acq.peak_search(crafted_grid(3, 3))
+        self.assertFalse(result['reject'])
+
+    def test_estimate_zero_uses_sum(self):
+        # S below 16,384 gives a noise field of 0, and the decision still follows S
+        grid = np.zeros((32, 512), dtype=np.int64)
+        grid.flat[:8000] = 1
+        result = acq.peak_search(grid)
+        self.assertEqual((result['noise'], result['peak']), (0, 1))
+        self.assertTrue(result['reject'])
+        grid[20, 300] = 5
+        result = acq.peak_search(grid)
+        self.assertEqual((result['noise'], result['peak']), (0, 5))
+        self.assertFalse(result['reject'])
+        grid.flat[8000:16000] = 1
+        grid[20, 300] = 5
+        result = acq.peak_search(grid)
+        self.assertEqual((result['noise'], result['peak'], result['noise_sum']), (0, 5, 16004))
+        self.assertTrue(result['reject'])
+
+
+    def test_neighbourhood_boundary(self):
+        # 4,096 x 224 == 5 x 180,224 + 16,384: the neighbourhood term decides alone, since the
+        # peak of 32 stays under 5 times the mean plus 2; one LSB less on the grid accepts
+        for total, rejected in ((180224, True), (180223, False)):
+            grid = np.zeros((32, 512), dtype=np.int64)
+            grid[9:12, 99:102] = 24
+            grid[10, 100] = 32
+            far = np.ones((32, 512), dtype=bool)
+            far[8:13, 98:103] = False
+            level, extra = divmod(total - 224, int(far.sum()))
+            values = np.full(int(far.sum()), level, dtype=np.int64)
+            values[:extra] += 1
+            grid[far] = values
+            result = acq.peak_search(grid)
+            self.assertEqual((result['hypothesis'], result['bin'], result['peak']), (10, 100, 32))
+            self.assertEqual((result['neighbourhood'], result['noise_sum']), (224, total))
+            self.assertLessEqual(16384 * 32, 5 * total + 32768)
+            self.assertEqual(result['reject'], rejected)
 
 class Acquire(unittest.TestCase):
 
@@ -170,24 +323,120 @@ class Acquire(unittest.TestCase):
         self.assertLess(time.perf_counter() - start, 0.5)
 
 
-class RejectStatistics(unittest.TestCase):
+class NoiseStatistics(unittest.TestCase):
 
     # a count above 18 of 1,000 shows a rate over 1% at 99% confidence
-    TRIALS = 1000
     RATE = 0.01
     CONFIDENCE = 0.99
-
-    def check_rate(self, sigma, seed):
-        accepted = false_acceptances(self.TRIALS, sigma, 16, seed)
-        allowed = allowed_count(self.TRIALS, self.RATE, self.CONFIDENCE)
-        message = f"{accepted} of {self.TRIALS} noise-only snapshots accepted"
-        self.assertLessEqual(accepted, allowed, message)
+    FULL_SCALE = 20000
+    STEP_ZERO_SEED = 300
+
+    @classmethod
+    def setUpClass(cls):
+        cls.allowed = allowed_count(TRIALS, cls.RATE, cls.CONFIDENCE)
+        grid = [(rate_step, sigma, grid_seed(i, j))
+                for i, rate_step in enumerate(RATE_STEPS) for j, sigma in enumerate(NOISE_LEVELS)]
+        full_scale = [(rate_step, cls.FULL_SCALE, 200 + i) for i, rate_step in enumerate(FULL_SCALE_STEPS)]
+        step_zero = [(0, 1000, cls.STEP_ZERO_SEED)]
+        correlated = [(rate_step, sigma, 500 + 10 * i + j)
+                      for i, rate_step in enumerate(CORRELATED_STEPS) for j, sigma in enumerate(CORRELATED_NOISE)]
+        tasks = grid + full_scale + step_zero + correlated
+        cls.correlated = correlated
+        cls.results = dict(zip(tasks, parallel(noise_only, tasks)))
+        cls.grid = grid
+        cls.full_scale = full_scale
+        cls.step_zero = step_zero[0]
+
+    def table(self, tasks):
+        rows = []
+        for step, sigma, seed in tasks:
+            result = self.results[(step, sigma, seed)]
+            rows.append(f"step {step} noise {sigma}: {result['accepted']}, "
+                        f"peak/mean up to {result['ratio_max']:.2f}, above 4.5 in {result['above_4_5']}")
+        return "; ".join(rows)
+
+    def check_rate(self, tasks):
+        for task in tasks:
+            with self.subTest(rate_step=task[0], sigma=task[1], seed=task[2]):
+                accepted = self.results[task]['accepted']
+                message = f"{accepted} of {TRIALS} accepted ({self.table(tasks)})"
+                self.assertLessEqual(accepted, self.allowed, message)
+
+    def test_allowed_count(self):
+        self.assertEqual(self.allowed, 18)
 
     def test_noise_rarely_accepted(self):
-        self.check_rate(1000, seed=21)
+        self.check_rate(self.grid)
+
+    def test_correlated_steps(self):
+        self.check_rate(self.correlated)
+
+    def test_estimate_zero(self):
+        # 5.6 LSB gives a noise field of 0 in every snapshot, and the rule still rejects
+        lowest = [task for task in self.grid if task[1] == NOISE_LEVELS[0]]
+        for task in lowest:
+            self.assertEqual(self.results[task]['noise_max'], 0)
+        self.check_rate(lowest)
+
+    def test_full_scale_noise(self):
+        for task in self.full_scale:
+            self.assertGreater(self.results[task]['noise_min'], 900)
+        self.check_rate(self.full_scale)
+
+    def test_rate_step_zero(self):
+        rng = np.random.default_rng(self.STEP_ZERO_SEED + 1)
+        real, imag = burst(rng, 0, 0, 16, 0, 1000)
+        grid = acq.magnitudes(real, imag, 0)
+        self.assertTrue(np.array_equal(grid, np.broadcast_to(grid[0], grid.shape)))
+        self.assertEqual(acq.peak_search(grid)['hypothesis'], 0)
+
+        # an unchirped burst at any hypothesis is found at its bin and hypothesis 0
+        real, imag = burst(rng, 800, 345, 16, 0, 1000)
+        result = acq.acquire(real, imag, 0)
+        self.assertEqual((result['bin'], result['hypothesis']), (345, 0))
+        self.assertFalse(result['reject'])
+
+        self.assertEqual(self.results[self.step_zero]['hypothesis_max'], 0)
+        self.check_rate([self.step_zero])
+
+
+def off_grid(task):
+    # bursts half a rate step and half a bin off the grid, found anywhere and accepted
+    rate_step, amplitude, seed = task
+    rng = np.random.default_rng(seed)
+    accepted = 0
+    for _ in range(DETECTION_BURSTS):
+        bin_index = int(rng.integers(512)) + 0.5
+        hypothesis = int(rng.integers(2, 30)) + 0.5
+        real, imag = burst(rng, amplitude, bin_index, hypothesis, rate_step, DETECTION_NOISE)
+        accepted += not acq.acquire(real, imag, rate_step)['reject']
+    return accepted
+
+
+class OffGrid(unittest.TestCase):
 
-    def test_noise_rarely_accepted_at_lowest_estimate(self):
-        self.check_rate(560, seed=23)
+    AMPLITUDES = (1000, 1500, 2000, 3000)
+    SEED = 600
+
+    def test_half_step_half_bin(self):
+        tasks = [(16, amplitude, self.SEED) for amplitude in self.AMPLITUDES]
+        counts = dict(zip(self.AMPLITUDES, parallel(off_grid, tasks)))
+        self.assertEqual(counts[3000], DETECTION_BURSTS, f"accepted of 40 at RATE_STEP 16: {counts}")
+
+
+class Detection(unittest.TestCase):
+
+    LIMIT = 800
+
+    @classmethod
+    def setUpClass(cls):
+        tasks = [(rate_step, amplitude, 400 + i)
+                 for i, rate_step in enumerate(RATE_STEPS) for amplitude in DETECTION_AMPLITUDES]
+        counts = parallel(detections, tasks)
+        cls.counts = {rate_step: {} for rate_step in RATE_STEPS}
+        for (rate_step, amplitude, _), count in zip(tasks, counts):
+            cls.counts[rate_step][amplitude] = count
+        cls.smallest = {rate_step: smallest_detected(cls.counts[rate_step]) for rate_step in RATE_STEPS}
 
     def test_strong_bursts_accepted(self):
         rng = np.random.default_rng(22)
@@ -201,6 +450,16 @@ class RejectStatistics(unittest.TestCase):
             accepted += found and not result['reject']
         self.assertEqual(accepted, 40)
 
+    def test_smallest_detected(self):
+        message = f"smallest amplitude found and accepted 40 of 40: {self.smallest}"
+        self.assertIsNotNone(self.smallest[16], message)
+        self.assertLessEqual(self.smallest[16], self.LIMIT, message)
+        for rate_step in RATE_STEPS:
+            with self.subTest(rate_step=rate_step):
+                # the scan must start below the figure to measure it
+                self.assertIsNotNone(self.smallest[rate_step], message)
+                self.assertGreater(self.smallest[rate_step], DETECTION_AMPLITUDES[0], message)
+
 
 if __name__ == '__main__':
     unittest.main()
diff --git a/rtl/brx_acq.sv b/rtl/brx_acq.sv
index d838767..df8119a 100644
--- a/rtl/brx_acq.sv
+++ b/rtl/brx_acq.sv
@@ -32,7 +32,11 @@ module brx_acq #(
   logic [4:0]  peak_hypothesis;
   logic [15:0] peak_magnitude;
   logic [19:0] peak_neighbourhood;
+  logic [29:0] noise_sum;
   logic [15:0] noise;
+  logic [32:0] noise_sum_times_five;
+  logic        peak_strong;
+  logic        neighbourhood_strong;
   logic        busy;
   logic        finish;
 
@@ -53,6 +57,13 @@ module brx_acq #(
   assign start = frame_tick && !engaged && (eligible != 2'b00);
   assign deliver = frame_tick && engaged && (tick_count == 6'(RESULT_FRAMES - 1));
 
+  // reject rule against the grid's magnitude sum S: accepted when the peak
+  // exceeds 5 S / 16,384 + 2 or its neighbourhood exceeds 20 S / 16,384 + 4
+  assign noise = noise_sum[29:14];
+  assign noise_sum_times_five = {1'b0, noise_sum, 2'b00} + {3'b000, noise_sum};
+  assign peak_strong = {3'b000, peak_magnitude, 14'd0} > noise_sum_times_five + 33'd32768;
+  assign neighbourhood_strong = {1'b0, peak_neighbourhood, 12'd0} > noise_sum_times_five + 33'd16384;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       engaged <= 1'b0;
@@ -87,7 +98,7 @@ module brx_acq #(
         result_hypothesis <= peak_hypothesis;
         result_peak <= peak_magnitude;
         result_noise <= noise;
-        result_reject <= (peak_neighbourhood <= {noise, 4'd0});
+        result_reject <= !(peak_strong || neighbourhood_strong);
       end else if (engaged && frame_tick) begin
         tick_count <= tick_count + 6'd1;
       end
@@ -249,7 +260,7 @@ module brx_acq #(
     .peak_hypothesis    (peak_hypothesis),
     .peak_magnitude     (peak_magnitude),
     .peak_neighbourhood (peak_neighbourhood),
-    .noise              (noise)
+    .noise_sum          (noise_sum)
   );
 
 endmodule
diff --git a/rtl/brx_acq_peak.sv b/rtl/brx_acq_peak.sv
index 040ac83..7288c1e 100644
--- a/rtl/brx_acq_peak.sv
+++ b/rtl/brx_acq_peak.sv
@@ -15,7 +15,7 @@ module brx_acq_peak #(
   output logic [4:0]             peak_hypothesis,
   output logic [15:0]            peak_magnitude,
   output logic [19:0]            peak_neighbourhood,
-  output logic [15:0]            noise
+  output logic [29:0]            noise_sum
 );
 
   // stream control, one entry per cycle after the read request
@@ -123,7 +123,6 @@ module brx_acq_peak #(
   logic [17:0] window_sum [3];
   logic [8:0]  candidate_bin;
   logic [19:0] neighbourhood;
-  logic [29:0] noise_sum;
   logic        best_valid;
 
   assign older = (row_delay[5] == 6'd0) ? 16'd0 : tile_word[31:16];
@@ -166,6 +165,4 @@ module brx_acq_peak #(
     end
   end
 
-  assign noise = noise_sum[29:14];
-
 endmodule
diff --git a/tests/cases/acq/grids.json b/tests/cases/acq/grids.json
index b89fdcb..2b8bb69 100644
--- a/tests/cases/acq/grids.json
+++ b/tests/cases/acq/grids.json
@@ -8,5 +8,21 @@
   {"name": "other_step", "seed": 2, "amplitude": 2000, "bin": 400, "hypothesis": 9, "rate_step": 40, "sigma": 1000},
   {"name": "full_scale", "seed": 10, "amplitude": 30000, "bin": 77, "hypothesis": 12, "rate_step": 16, "sigma": 20000},
   {"name": "zero", "seed": 0, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 16, "sigma": 0},
-  {"name": "odd_step", "seed": 12, "amplitude": 2000, "bin": 300, "hypothesis": 19, "rate_step": 5, "sigma": 1000}
+  {"name": "odd_step", "seed": 12, "amplitude": 2000, "bin": 300, "hypothesis": 19, "rate_step": 5, "sigma": 1000},
+  {"name": "noise_step1", "seed": 41, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 1, "sigma": 5.6},
+  {"name": "noise_step2", "seed": 42, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 2, "sigma": 50},
+  {"name": "noise_step5", "seed": 43, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 5, "sigma": 200},
+  {"name": "noise_step16", "seed": 44, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 16, "sigma": 560},
+  {"name": "noise_step40", "seed": 45, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 40, "sigma": 1000},
+  {"name": "noise_step5_low", "seed": 46, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 5, "sigma": 5.6},
+  {"name": "estimate_zero", "seed": 20184, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 1, "sigma": 17},
+  {"name": "detect_375", "seed": 20000, "amplitude": 375, "bin": 222, "hypothesis": 11, "rate_step": 16, "sigma": 1000},
+  {"name": "detect_325", "seed": 20004, "amplitude": 325, "bin": 480, "hypothesis": 30, "rate_step": 1, "sigma": 1000},
+  {"name": "reject_equal", "seed": 11399, "amplitude": 7, "bin": 100, "hypothesis": 20, "rate_step": 16, "sigma": 17.5},
+  {"name": "accept_by_one", "seed": 10703, "amplitude": 6, "bin": 60, "hypothesis": 9, "rate_step": 5, "sigma": 12.5},
+  {"name": "near_below", "seed": 20242, "amplitude": 290, "bin": 410, "hypothesis": 27, "rate_step": 2, "sigma": 1000},
+  {"name": "near_above", "seed": 20162, "amplitude": 165, "bin": 33, "hypothesis": 4, "rate_step": 40, "sigma": 560},
+  {"name": "step_zero", "seed": 47, "amplitude": 800, "bin": 345, "hypothesis": 16, "rate_step": 0, "sigma": 1000},
+  {"name": "full_step21845", "seed": 49, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 21845, "sigma": 20000},
+  {"name": "noise_clipped", "seed": 48, "amplitude": 0, "bin": 0, "hypothesis": 16, "rate_step": 65535, "sigma": 1000000}
 ]
diff --git a/tests/unit/acq/make_vectors.py b/tests/unit/acq/make_vectors.py
index 47a6deb..593937a 100755
--- a/tests/unit/acq/make_vectors.py
+++ b/tests/unit/acq/make_vectors.py
@@ -19,6 +19,7 @@ def main():
     out.mkdir(parents=True, exist_ok=True)
     cases = json.loads((ROOT / "tests" / "cases" / "acq" / "grids.json").read_text())
     lines = [f"{len(cases)}"]
+    (out / "names.txt").write_text("".join(case["name"] + "\n" for case in cases))
     for index, case in enumerate(cases):
         rng = np.random.default_rng(case["seed"])
         real, imag = burst(rng, case["amplitude"], case["bin"], case["hypothesis"],
@@ -29,8 +30,14 @@ def main():
         lines.append(" ".join(str(int(v)) for v in (
             case["rate_step"], result["bin"], result["hypothesis"], result["peak"],
             result["noise"], result["reject"], result["grid_cycles"])))
-        print(f"{case['name']:14s} bin {result['bin']:3d} hypothesis {result['hypothesis']:2d} "
-              f"peak {result['peak']:5d} noise {result['noise']:5d} reject {int(result['reject'])}")
+        # the result is rejected when both margins are 0 or less
+        peak_margin = ((result["peak"] << 14) - acq.PEAK_FACTOR * result["noise_sum"]
+                       - (acq.PEAK_OFFSET << 14))
+        neighbourhood_margin = ((result["neighbourhood"] << 14) - acq.NEIGHBOURHOOD_FACTOR * result["noise_sum"]
+                                - (acq.NEIGHBOURHOOD_OFFSET << 14))
+        print(f"{case['name']:15s} bin {result['bin']:3d} hypothesis {result['hypothesis']:2d} "
+              f"peak {result['peak']:5d} noise {result['noise']:5d} reject {int(result['reject'])} "
+              f"margins {peak_margin} {neighbourhood_margin}")
     (out / "expected.txt").write_text("\n".join(lines) + "\n")
 
 
diff --git a/tests/unit/acq/run.sh b/tests/unit/acq/run.sh
index 6766b91..dc6f9aa 100755
--- a/tests/unit/acq/run.sh
+++ b/tests/unit/acq/run.sh
@@ -26,40 +26,79 @@ sources=(
   "$root"/tests/unit/acq/tb_acq.sv
 )
 
-simulate() {
-  local pipes=$1 period=$2 name=$3 corrupt=$4
-  local work="$build/$name"
+# one model run and one build for each pipe count, shared by the runs below
+compile() {
+  local pipes=$1
+  local work="$build/pipes$pipes"
   mkdir -p "$work"
-  python3 "$root"/tests/unit/acq/make_vectors.py "$work/vectors" "$pipes" > "$work/model.log"
+  python3 "$root"/tests/unit/acq/make_vectors.py "$work/vectors" "$pipes" > "$work/model.log" 2>&1 \
+    || { cat "$work/model.log"; return 1; }
   verilator --binary --timing -j 2 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
     -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
-    --top-module tb_acq -GPIPES="$pipes" -GFRAME_PERIOD="$period" \
+    --top-module tb_acq -GPIPES="$pipes" \
     --Mdir "$work/obj" -o sim "${sources[@]}" > "$work/build.log" 2>&1 || { cat "$work/build.log"; return 1; }
-  "$work/obj/sim" +vectors="$work/vectors" +corrupt="$corrupt" > "$work/sim.log" 2>&1 || true
-  cat "$work/sim.log"
+}
+
+simulate() {
+  local pipes=$1 name=$2
+  shift 2
+  mkdir -p "$build/$name"
+  "$build/pipes$pipes/obj/sim" "$@" > "$build/$name/sim.log" 2>&1 || true
+  cat "$build/$name/sim.log"
 }
 
 status=0
+for pipes in 1 2 3; do
+  compile "$pipes" || status=1
+done
+echo "== model results"
+cat "$build/pipes2/model.log"
+
 for pipes in 1 2 3; do
   # one pipe misses 48 frames of 1,536 cycles, so its frames are stretched
   period=1536
   if [ "$pipes" = 1 ]; then period=2200; fi
   echo "== PIPES=$pipes, frame period $period"
-  simulate "$pipes" "$period" "pipes$pipes" 0
-  grep -q '^PASS$' "$build/pipes$pipes/sim.log" || status=1
+  simulate "$pipes" "run$pipes" +vectors="$build/pipes$pipes/vectors" +frame_period="$period"
+  grep -q '^PASS$' "$build/run$pipes/sim.log" || status=1
 done
 
+# a wrong input must add mismatches to those of the plain PIPES=2 run
+mismatches() {
+  grep -c '^MISMATCH' "$build/$1/sim.log"
+}
+
 echo "== PIPES=2 with the rate step off by one, must fail"
-simulate 2 1536 corrupt 1
-if grep -q '^MISMATCH' "$build/corrupt/sim.log" && ! grep -q '^PASS$' "$build/corrupt/sim.log"; then
+simulate 2 corrupt +vectors="$build/pipes2/vectors" +corrupt=1
+if [ "$(mismatches corrupt)" -gt "$(mismatches run2)" ] && ! grep -q '^PASS$' "$build/corrupt/sim.log"; then
   echo "wrong input detected"
 else
   echo "FAIL the wrong rate step was not detected"
   status=1
 fi
 
+echo "== PIPES=2 with the expected reject bit of reject_equal inverted, must fail"
+flipped="$build/flip/vectors"
+mkdir -p "$flipped"
+cp "$build/pipes2/vectors"/* "$flipped"/
+line=$(grep -n -x reject_equal "$flipped/names.txt" | cut -d: -f1)
+flipped_case=$((line - 1))
+if [ -n "$line" ]; then
+  # expected.txt has the case count on its first line
+  awk -v line=$((line + 1)) 'NR == line { $6 = 1 - $6 } { print }' "$build/pipes2/vectors/expected.txt" \
+    > "$flipped/expected.txt"
+  simulate 2 flip +vectors="$flipped"
+fi
+if [ -n "$line" ] && grep -q "^MISMATCH case $flipped_case:" "$build/flip/sim.log" \
+    && ! grep -q "^MISMATCH case $flipped_case:" "$build/run2/sim.log" && ! grep -q '^PASS$' "$build/flip/sim.log"; then
+  echo "wrong reject bit detected"
+else
+  echo "FAIL the wrong reject bit was not detected"
+  status=1
+fi
+
 echo "== PIPES=1 at the nominal frame period, the deadline assertion must fire"
-simulate 1 1536 deadline 0
+simulate 1 deadline +vectors="$build/pipes1/vectors" +frame_period=1536
 if grep -q 'grid not finished' "$build/deadline/sim.log"; then
   echo "deadline assertion seen"
 else
diff --git a/tests/unit/acq/tb_acq.sv b/tests/unit/acq/tb_acq.sv
index aaebb96..63dc944 100644
--- a/tests/unit/acq/tb_acq.sv
+++ b/tests/unit/acq/tb_acq.sv
@@ -3,7 +3,7 @@
 module tb_acq;
 
   parameter int PIPES = 2;
-  parameter int FRAME_PERIOD = 1536;
+  parameter int MAX_CASES = 64;
 
   logic             clk;
   logic             rst_n;
@@ -73,16 +73,18 @@ module tb_acq;
   int cycle;
   int tick_number;
   int tick_cycle;
+  int frame_period;
 
   initial begin
     cycle = 0;
     tick_number = 0;
     tick_cycle = -1;
+    if (!$value$plusargs("frame_period=%d", frame_period)) frame_period = 1536;
   end
 
   always_ff @(posedge clk) begin
     cycle <= cycle + 1;
-    frame_tick <= rst_n && ((cycle % FRAME_PERIOD) == FRAME_PERIOD - 1);
+    frame_tick <= rst_n && ((cycle % frame_period) == frame_period - 1);
     if (frame_tick) begin
       tick_number <= tick_number + 1;
       tick_cycle <= cycle;
@@ -119,13 +121,13 @@ module tb_acq;
 
   // checks
   int errors;
-  int expected_rate [16];
-  int expected_bin [16];
-  int expected_hypothesis [16];
-  int expected_peak [16];
-  int expected_noise [16];
-  int expected_reject [16];
-  int expected_cycles [16];
+  int expected_rate [MAX_CASES];
+  int expected_bin [MAX_CASES];
+  int expected_hypothesis [MAX_CASES];
+  int expected_peak [MAX_CASES];
+  int expected_noise [MAX_CASES];
+  int expected_reject [MAX_CASES];
+  int expected_cycles [MAX_CASES];
   int cases;
   int worst;
   string directory;
@@ -173,6 +175,7 @@ module tb_acq;
     file = $fopen($sformatf("%s/expected.txt", directory), "r");
     if (file == 0) $fatal(1, "no expected.txt in %s", directory);
     void'($fscanf(file, "%d", cases));
+    if (cases < 2 || cases > MAX_CASES) $fatal(1, "%0d cases in expected.txt", cases);
     for (int i = 0; i < cases; i++) begin
       void'($fscanf(file, "%d %d %d %d %d %d %d", expected_rate[i], expected_bin[i], expected_hypothesis[i],
                     expected_peak[i], expected_noise[i], expected_reject[i], expected_cycles[i]));
