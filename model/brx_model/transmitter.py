from dataclasses import dataclass, field
from math import erf

import numpy as np

from . import demod

ADC_RATE = 80_000_000
IF_FREQUENCY = 20_000_000
CHANNELS = 64
CHANNEL_SPACING = ADC_RATE / 32 / CHANNELS
FRAME_GROUPS = 512
SYMBOL_SAMPLES = 4 * 2 * FRAME_GROUPS
BIN_HZ = CHANNEL_SPACING / 256
GMSK_BT = 0.5
GMSK_STEPS = 64
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047


@dataclass
class Burst:
    start_group: int
    channel: int
    payload: list
    gmsk: bool = False
    offset_hz: float = 0.0
    rate_hz_per_s: float = 0.0
    amplitude: float = 300.0
    preamble_symbols: int = 160
    phase: float = 0.0
    ramp_samples: int = 1024

    def symbols(self):
        return demod.burst_symbols(self.payload)

    def length_samples(self):
        return (self.preamble_symbols + len(self.symbols())) * SYMBOL_SAMPLES

    def end_group(self):
        return self.start_group + self.length_samples() // 2


@dataclass
class Tone:
    frequency_hz: float
    amplitude: float
    start_group: int = 0
    stop_group: int = None


@dataclass
class Scene:
    groups: int
    bursts: list = field(default_factory=list)
    tones: list = field(default_factory=list)
    noise_lsb: float = 4.0
    seed: int = 1


def rate_for(hypothesis_offset, rate_step):
    """Doppler rate in Hz/s of a hypothesis offset from 16 at a RATE_STEP value."""
    channel_rate = ADC_RATE / 2 / FRAME_GROUPS
    return hypothesis_offset * rate_step * channel_rate * channel_rate / 65536.0


def channel_frequency(channel):
    signed = channel - CHANNELS if channel >= CHANNELS // 2 else channel
    return IF_FREQUENCY + signed * CHANNEL_SPACING


def gaussian_frequency_pulse(steps):
    width = 2.0 * np.pi * GMSK_BT / np.sqrt(2.0 * np.log(2.0))
    time = (np.arange(3 * steps) + 0.5) / steps - 1.5
    pulse = np.array([erf(width * (t + 0.5)) - erf(width * (t - 0.5)) for t in time])
    return pulse / pulse.sum()


def modulation_cycles(burst):
    symbols = burst.symbols()
    preamble = burst.preamble_symbols
    count = preamble + len(symbols)

    if burst.gmsk:
        levels = np.zeros(count)
        levels[preamble:] = demod.gmsk_levels(symbols)
        impulses = np.zeros(count * GMSK_STEPS)
        impulses[::GMSK_STEPS] = levels
        pulse = gaussian_frequency_pulse(GMSK_STEPS)
        frequency = np.convolve(impulses, pulse)[GMSK_STEPS:GMSK_STEPS + count * GMSK_STEPS]
        coarse = np.concatenate(([0.0], np.cumsum(frequency) * 0.25))
        positions = np.arange(count * SYMBOL_SAMPLES) * (GMSK_STEPS / SYMBOL_SAMPLES)
        return np.interp(positions, np.arange(len(coarse)), coarse)

    phases = np.zeros(count)
    phases[preamble:] = demod.psk_phases(symbols)
    return np.repeat(phases, SYMBOL_SAMPLES)


def burst_samples(burst):
    count = burst.length_samples()
    time = np.arange(count) / ADC_RATE
    frequency = channel_frequency(burst.channel) + burst.offset_hz
    cycles = frequency * time + 0.5 * burst.rate_hz_per_s * time * time
    cycles += modulation_cycles(burst) + burst.phase
    envelope = np.ones(count)
    ramp = 0.5 - 0.5 * np.cos(np.pi * np.arange(burst.ramp_samples) / burst.ramp_samples)
    envelope[:burst.ramp_samples] = ramp
    envelope[count - burst.ramp_samples:] = ramp[::-1]
    return burst.amplitude * envelope * np.cos(2.0 * np.pi * np.mod(cycles, 1.0))


def synthesize(scene):
    rng = np.random.default_rng(scene.seed)
    total = 2 * scene.groups
    signal = rng.normal(0.0, scene.noise_lsb, total)
    for burst in scene.bursts:
        first = 2 * burst.start_group
        samples = burst_samples(burst)[:max(0, total - first)]
        signal[first:first + len(samples)] += samples
    for tone in scene.tones:
        first = 2 * tone.start_group
        last = total if tone.stop_group is None else min(total, 2 * tone.stop_group)
        time = np.arange(first, last) / ADC_RATE
        signal[first:last] += tone.amplitude * np.cos(2.0 * np.pi * np.mod(tone.frequency_hz * time, 1.0))
    return quantize(signal)


def quantize(signal):
    return np.clip(np.rint(signal), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def adc_words(samples):
    containers = (samples.astype(np.int64) & 0xFFF) << 4
    return (containers[0::2] << 16) | containers[1::2]


def word_samples(words):
    words = np.asarray(words, dtype=np.int64)
    even = (words >> 20) & 0xFFF
    odd = (words >> 4) & 0xFFF
    samples = np.empty(2 * len(words), dtype=np.int64)
    samples[0::2] = even
    samples[1::2] = odd
    return np.where(samples >= 2048, samples - 4096, samples)
