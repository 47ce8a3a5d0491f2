import numpy as np

HYPOTHESES = 32
POINTS = 512
QUARTER = 128
# reject rule (Specification, False acquisitions), against the grid's magnitude sum S:
# accepted when 16,384 x peak > 5 S + 32,768 or 4,096 x neighbourhood > 5 S + 16,384
PEAK_FACTOR = 5
PEAK_OFFSET = 2
NEIGHBOURHOOD_FACTOR = 20
NEIGHBOURHOOD_OFFSET = 4
CYCLE_LIMIT = 1 << 20

# pipeline latencies of the RTL, read request to write request
LOAD_PASS_LATENCY = 12
RADIX4_PASS_LATENCY = 9
RADIX2_PASS_LATENCY = 7
STREAM_STEPS = POINTS + 2
STREAM_LATENCY = 4
FLUSH_LATENCY = 6

SINE = np.round(32767 * np.sin(2 * np.pi * np.arange(QUARTER + 1) / POINTS)).astype(np.int64)


def sine(angle):
    quadrant = (angle >> 7) & 3
    index = angle & 127
    value = np.where(quadrant & 1, SINE[QUARTER - index], SINE[index])
    return np.where(quadrant & 2, -value, value)


def cosine(angle):
    return sine((angle + QUARTER) & (POINTS - 1))


def saturate(value):
    return np.clip(value, -32768, 32767)


def rotate(real, imag, angle):
    # multiply by exp(-j*2*pi*angle/512) with the table values
    c = cosine(angle)
    s = -sine(angle)
    out_real = (real * c - imag * s + (1 << 14)) >> 15
    out_imag = (real * s + imag * c + (1 << 14)) >> 15
    return saturate(out_real), saturate(out_imag)


def dechirp_phase(rate_step):
    n = np.arange(POINTS, dtype=np.int64)
    triangle = (n * (n - 1) // 2) & 0xFFFF
    rate = ((np.arange(HYPOTHESES, dtype=np.int64) - 16) * rate_step) & 0xFFFF
    return (rate[:, None] * triangle[None, :]) & 0xFFFF


def radix4_pass(real, imag, span, stage):
    rows = real.shape[0]
    shape = (rows, POINTS // (4 * span), 4, span)
    xr = real.reshape(shape)
    xi = imag.reshape(shape)
    x0r, x1r, x2r, x3r = (xr[:, :, m, :] for m in range(4))
    x0i, x1i, x2i, x3i = (xi[:, :, m, :] for m in range(4))
    sums = [
        (x0r + x1r + x2r + x3r, x0i + x1i + x2i + x3i),
        (x0r + x1i - x2r - x3i, x0i - x1r - x2i + x3r),
        (x0r - x1r + x2r - x3r, x0i - x1i + x2i - x3i),
        (x0r - x1i - x2r + x3i, x0i + x1r - x2i - x3r),
    ]
    out_real = np.empty_like(xr)
    out_imag = np.empty_like(xi)
    i = np.arange(span, dtype=np.int64)
    for j, (sr, si) in enumerate(sums):
        yr = (sr + 2) >> 2
        yi = (si + 2) >> 2
        angle = ((i * j) << (2 * stage)) & (POINTS - 1)
        angle = np.broadcast_to(angle, yr.shape)
        out_real[:, :, j, :], out_imag[:, :, j, :] = rotate(yr, yi, angle)
    return out_real.reshape(rows, POINTS), out_imag.reshape(rows, POINTS)


def radix2_pass(real, imag):
    xr = real.reshape(real.shape[0], POINTS // 2, 2)
    xi = imag.reshape(imag.shape[0], POINTS // 2, 2)
    out_real = np.empty_like(xr)
    out_imag = np.empty_like(xi)
    out_real[:, :, 0] = saturate((xr[:, :, 0] + xr[:, :, 1] + 1) >> 1)
    out_imag[:, :, 0] = saturate((xi[:, :, 0] + xi[:, :, 1] + 1) >> 1)
    out_real[:, :, 1] = saturate((xr[:, :, 0] - xr[:, :, 1] + 1) >> 1)
    out_imag[:, :, 1] = saturate((xi[:, :, 0] - xi[:, :, 1] + 1) >> 1)
    return out_real.reshape(-1, POINTS), out_imag.reshape(-1, POINTS)


def bin_position(bin_index):
    k = np.asarray(bin_index, dtype=np.int64)
    return (((k & 3) << 7) | (((k >> 2) & 3) << 5) | (((k >> 4) & 3) << 3)
            | (((k >> 6) & 3) << 1) | ((k >> 8) & 1))


def fft_rows(real, imag):
    for stage, span in enumerate((128, 32, 8, 2)):
        real, imag = radix4_pass(real, imag, span, stage)
    real, imag = radix2_pass(real, imag)
    position = bin_position(np.arange(POINTS))
    return real[:, position], imag[:, position]


def magnitude(real, imag):
    a = np.abs(real)
    b = np.abs(imag)
    high = np.maximum(a, b)
    low = np.minimum(a, b)
    return high + ((3 * low) >> 3)


def grid_cycles(pipes):
    rounds = -(-HYPOTHESES // pipes)
    fft = ((POINTS + LOAD_PASS_LATENCY) + 3 * (POINTS + RADIX4_PASS_LATENCY)
           + (POINTS + RADIX2_PASS_LATENCY))
    stream = STREAM_STEPS + STREAM_LATENCY
    cycles = rounds * fft + HYPOTHESES * stream + STREAM_STEPS + FLUSH_LATENCY
    return min(cycles, CYCLE_LIMIT - 1)


def magnitudes(snapshot_i, snapshot_q, rate_step):
    real = np.asarray(snapshot_i, dtype=np.int64)
    imag = np.asarray(snapshot_q, dtype=np.int64)
    phase = dechirp_phase(int(rate_step) & 0xFFFF)
    real, imag = rotate(np.broadcast_to(real, phase.shape), np.broadcast_to(imag, phase.shape),
                        phase >> 7)
    real, imag = fft_rows(real, imag)
    return magnitude(real, imag)


def peak_search(grid):
    grid = np.asarray(grid, dtype=np.int64)
    padded = np.zeros((HYPOTHESES + 2, POINTS), dtype=np.int64)
    padded[1:-1] = grid
    rows = padded[:-2] + padded[1:-1] + padded[2:]
    neighbourhood = rows + np.roll(rows, 1, axis=1) + np.roll(rows, -1, axis=1)

    # argmax keeps the first maximum in hypothesis, then bin order
    best = int(np.argmax(grid))
    hypothesis, bin_index = divmod(best, POINTS)
    noise_sum = int(grid.sum())
    peak = int(grid[hypothesis, bin_index])
    total = int(neighbourhood[hypothesis, bin_index])
    peak_strong = (peak << 14) > PEAK_FACTOR * noise_sum + (PEAK_OFFSET << 14)
    neighbourhood_strong = (total << 14) > NEIGHBOURHOOD_FACTOR * noise_sum + (NEIGHBOURHOOD_OFFSET << 14)
    return dict(bin=bin_index, hypothesis=hypothesis, peak=peak, noise=noise_sum >> 14,
                noise_sum=noise_sum, neighbourhood=total, reject=not (peak_strong or neighbourhood_strong))


def acquire(snapshot_i, snapshot_q, rate_step, pipes=2):
    result = peak_search(magnitudes(snapshot_i, snapshot_q, rate_step))
    result["grid_cycles"] = grid_cycles(pipes)
    return result
