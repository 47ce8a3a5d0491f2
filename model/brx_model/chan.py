import numpy as np

CHANNELS = 64
FRAME_GROUPS = 512
DECIMATION = 32
FRAME_SAMPLES = FRAME_GROUPS * 2 // DECIMATION
TAPS_PER_BRANCH = 8
PROTOTYPE_TAPS = CHANNELS * TAPS_PER_BRANCH
PROTOTYPE_CUTOFF = 0.5 / CHANNELS
PROTOTYPE_BETA = 7.0
COEFFICIENT_PEAK = 32767
TWIDDLE_ONE = 16384

CIC_BITS = 27
CIC_OUTPUT_SHIFT = 10
BANK_SHIFT = 13
FFT_PASSES = 6
POWER_SHIFT = 7
ENERGY_SHIFT = 3
ENERGY_MAX = (1 << 24) - 1

CIC_MASK = (1 << CIC_BITS) - 1


def prototype_coefficients():
    """Kaiser-windowed sinc, 512 taps, 6 dB point at half the channel spacing."""
    n = np.arange(PROTOTYPE_TAPS) - (PROTOTYPE_TAPS - 1) / 2.0
    ideal = np.sinc(2.0 * PROTOTYPE_CUTOFF * n)
    window = np.kaiser(PROTOTYPE_TAPS, PROTOTYPE_BETA)
    shape = ideal * window
    scaled = COEFFICIENT_PEAK * shape / shape.max()
    return np.floor(scaled + 0.5).astype(np.int64)


def twiddles():
    """Twiddle e is exp(+j*2*pi*e/64) in steps of 2^-14, e = 0..31."""
    angle = 2.0 * np.pi * np.arange(CHANNELS // 2) / CHANNELS
    real = np.floor(TWIDDLE_ONE * np.cos(angle) + 0.5).astype(np.int64)
    imag = np.floor(TWIDDLE_ONE * np.sin(angle) + 0.5).astype(np.int64)
    return real, imag


COEFFICIENTS = prototype_coefficients()
TWIDDLE_REAL, TWIDDLE_IMAG = twiddles()


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= (1 << (bits - 1)), value - (1 << bits), value)


def saturate(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def group_samples(groups):
    """ADC samples of a run of group words, in time order."""
    words = np.asarray(groups, dtype=np.int64) & 0xFFFFFFFF
    samples = np.empty(2 * len(words), dtype=np.int64)
    samples[0::2] = signed(words >> 20, 12)
    samples[1::2] = signed(words >> 4, 12)
    return samples


def mix(samples):
    """Multiply by exp(-j*pi*n/2), n counted from the frame's first sample."""
    n = np.arange(len(samples)) & 3
    real = np.where(n == 0, samples, np.where(n == 2, -samples, 0))
    imag = np.where(n == 3, samples, np.where(n == 1, -samples, 0))
    return real, imag


def fft64(real, imag):
    """Radix-2 Stockham passes of the spec, positive exponent, 1/2 per pass."""
    x_real = np.asarray(real, dtype=np.int64).copy()
    x_imag = np.asarray(imag, dtype=np.int64).copy()
    j = np.arange(CHANNELS // 2)
    for stage in range(FFT_PASSES):
        stride = 1 << stage
        q = j & (stride - 1)
        e = j - q
        a_real = x_real[j]
        a_imag = x_imag[j]
        b_real = x_real[j + 32]
        b_imag = x_imag[j + 32]

        sum_real = (a_real + b_real + 1) >> 1
        sum_imag = (a_imag + b_imag + 1) >> 1

        d_real = a_real - b_real
        d_imag = a_imag - b_imag
        w_real = TWIDDLE_REAL[e]
        w_imag = TWIDDLE_IMAG[e]
        p_real = d_real * w_real - d_imag * w_imag
        p_imag = d_real * w_imag + d_imag * w_real
        diff_real = saturate((p_real + (1 << 14)) >> 15)
        diff_imag = saturate((p_imag + (1 << 14)) >> 15)

        y_real = np.empty(CHANNELS, dtype=np.int64)
        y_imag = np.empty(CHANNELS, dtype=np.int64)
        y_real[j + e] = sum_real
        y_imag[j + e] = sum_imag
        y_real[j + e + stride] = diff_real
        y_imag[j + e + stride] = diff_imag
        x_real = y_real
        x_imag = y_imag
    return x_real, x_imag


class Channelizer:
    """Frame-stepped model of the channelizer.

    frame() takes the 512 group words of one frame and the time frame of
    its first group, and returns the I, Q and energy of the 64 channels.
    clear() is the sweep after a core reset or a loss of alignment.
    """

    def __init__(self):
        self.clear()

    def clear(self):
        self.integrators = np.zeros((2, 3), dtype=np.int64)
        self.combs = np.zeros((2, 3), dtype=np.int64)
        self.delay = np.zeros((2, PROTOTYPE_TAPS), dtype=np.int64)
        self.energy = np.zeros(CHANNELS, dtype=np.int64)
        self.last_decimated = None
        self.last_bank = None

    def decimate(self, groups):
        samples = group_samples(groups)
        parts = mix(samples)
        out = np.empty((2, FRAME_SAMPLES), dtype=np.int64)
        for part in range(2):
            value = parts[part]
            for stage in range(3):
                value = (np.cumsum(value) + self.integrators[part, stage]) & CIC_MASK
                self.integrators[part, stage] = value[-1]
            value = value[DECIMATION - 1::DECIMATION]
            for stage in range(3):
                previous = np.concatenate(([self.combs[part, stage]], value[:-1]))
                self.combs[part, stage] = value[-1]
                value = (value - previous) & CIC_MASK
            value = signed(value, CIC_BITS)
            out[part] = (value + (1 << (CIC_OUTPUT_SHIFT - 1))) >> CIC_OUTPUT_SHIFT
        return out

    def bank(self, decimated):
        self.delay = np.concatenate((self.delay[:, FRAME_SAMPLES:], decimated), axis=1)
        newest_first = self.delay[:, ::-1]
        products = newest_first * COEFFICIENTS
        sums = products.reshape(2, TAPS_PER_BRANCH, CHANNELS).sum(axis=1)
        return saturate((sums + (1 << (BANK_SHIFT - 1))) >> BANK_SHIFT)

    def frame(self, groups, time_frame=0):
        groups = np.asarray(groups)
        if len(groups) != FRAME_GROUPS:
            raise ValueError("a frame is 512 groups")
        decimated = self.decimate(groups)
        branches = self.bank(decimated)
        self.last_decimated = decimated
        self.last_bank = branches

        real, imag = fft64(branches[0], branches[1])
        if time_frame & 1:
            odd = (np.arange(CHANNELS) & 1) == 1
            real = np.where(odd, saturate(-real), real)
            imag = np.where(odd, saturate(-imag), imag)

        power = np.minimum((real * real + imag * imag) >> POWER_SHIFT, ENERGY_MAX)
        self.energy = self.energy + ((power - self.energy) >> ENERGY_SHIFT)
        return real, imag, self.energy.copy()


def run(groups, first_time_frame=0, channelizer=None):
    """Channel outputs of consecutive whole frames, as arrays [frame, channel]."""
    channelizer = channelizer or Channelizer()
    groups = np.asarray(groups)
    count = len(groups) // FRAME_GROUPS
    real = np.empty((count, CHANNELS), dtype=np.int64)
    imag = np.empty((count, CHANNELS), dtype=np.int64)
    energy = np.empty((count, CHANNELS), dtype=np.int64)
    for index in range(count):
        block = groups[index * FRAME_GROUPS:(index + 1) * FRAME_GROUPS]
        real[index], imag[index], energy[index] = channelizer.frame(block, first_time_frame + index)
    return real, imag, energy


def sample_word(real, imag):
    return ((np.asarray(real, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(imag, dtype=np.int64) & 0xFFFF)
