"""Stimulus and expected channel stream for the channelizer testbench.

Usage: vectors.py FOLDER PPM SEED [--wrong-constant] [--early-start]

The group stream follows the lane characters in core-clock time: one
character per 3 cycles scaled by PPM, released about 10 cycles after its
arrival, at most one per cycle, with random holds after which the buffered
groups follow back to back. Four losses of alignment and a core reset in
mid-frame are placed in the run.
With --wrong-constant the model's twiddle 3 is off by one LSB, so the
comparison must fail. With --early-start the first frame start comes during
the clear that follows the reset, which the RTL must flag.
With --after-last-group the outages are replaced by falls 1 to 5 cycles after
the cycle in which a frame's last group is taken, each 1,500 cycles long.
With --quick-realign they are replaced by falls at groups 338 to 414 of a
frame, with alignment back one group before the next frame start or at it.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from brx_model import chan  # noqa: E402

CORE_PER_CHAR = 3.0
RELEASE_LATENCY = 10
FIRST_COUNT = 100


def adc_samples(count, rng):
    n = np.arange(2 * count)
    spacing = 80e6 / 32 / 64
    x = rng.normal(0.0, 4.0, len(n))
    tones = [(5, 0.0, 300.0), (20, 0.5, 200.0), (45, 0.3, 150.0), (62, -0.2, 400.0)]
    for channel, offset, amplitude in tones:
        signed = channel - 64 if channel >= 32 else channel
        frequency = 20e6 + (signed + offset) * spacing
        x += amplitude * np.cos(2 * np.pi * frequency / 80e6 * n + channel)

    # a strong tone in part of the run drives the bank into saturation
    strong = np.zeros(len(n))
    start = 2 * 512 * 20
    strong[start:start + 2 * 512 * 6] = 1900.0
    x += strong * np.cos(2 * np.pi * (20e6 + 10 * spacing) / 80e6 * n)
    x = np.clip(np.rint(x), -2048, 2047).astype(np.int64)
    containers = (x & 0xFFF) << 4
    return (containers[0::2] << 16) | containers[1::2]


def release_cycles(count, ppm, rng, first_arrival):
    """Cycle at which the deskew would release each character's group."""
    period = CORE_PER_CHAR * (1.0 - ppm * 1e-6)
    arrival = first_arrival + rng.uniform(0.0, CORE_PER_CHAR) + period * np.arange(count)
    ready = np.ceil(arrival).astype(np.int64) + RELEASE_LATENCY
    cycles = np.empty(count, dtype=np.int64)
    hold_until = 0
    previous = -1
    for index in range(count):
        cycle = max(ready[index], previous + 1, hold_until)
        if rng.random() < 0.004:
            hold_until = cycle + int(rng.integers(10, 40))
            cycle = max(cycle, hold_until)
        cycles[index] = cycle
        previous = cycle
    return cycles


def main():
    folder = Path(sys.argv[1])
    ppm = float(sys.argv[2])
    seed = int(sys.argv[3])
    if "--wrong-constant" in sys.argv[4:]:
        chan.TWIDDLE_REAL = chan.TWIDDLE_REAL.copy()
        chan.TWIDDLE_REAL[3] += 1
    early = "--early-start" in sys.argv[4:]
    after_last_group = "--after-last-group" in sys.argv[4:]
    quick_realign = "--quick-realign" in sys.argv[4:]
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    first_count = 506 if early else FIRST_COUNT
    first_arrival = 5.0 if early else 700.0

    characters = 512 * 26 if after_last_group or quick_realign else 512 * 50
    words = adc_samples(characters, rng)
    cycles = release_cycles(characters, ppm, rng, first_arrival)
    counts = np.arange(characters) + first_count

    def frame_end_cycle(frame_number):
        return int(cycles[frame_number * 512 + 511 - first_count])

    def group_cycle(count):
        return int(cycles[np.searchsorted(counts, count)])

    outages = []
    reset_at = reset_until = -1
    if after_last_group:
        # falls while the frame's last group is still in the decimator
        for frame_number, offset in ((4, 1), (8, 2), (12, 3), (16, 4), (20, 5)):
            fall = frame_end_cycle(frame_number) + offset
            outages.append((fall, fall + 1500))
            print(f"fall {offset} cycles after the last group of frame {frame_number}")
    elif quick_realign:
        # short outages late in a frame, so the next frame start follows soon
        for frame_number, group, early_return in ((4, 338, 1), (7, 350, 0), (10, 362, 1),
                                                  (13, 375, 0), (16, 390, 1), (19, 414, 0)):
            fall = group_cycle(frame_number * 512 + group)
            start = group_cycle((frame_number + 1) * 512)
            back = group_cycle((frame_number + 1) * 512 - early_return)
            outages.append((fall, back))
            print(f"fall at group {group} of frame {frame_number}, aligned again after {back - fall} "
                  f"cycles, frame start {start - fall} cycles after the fall")
    else:
        # lost in mid-frame, lost just after a frame end, and lost twice more,
        # the second time before the first frame start after realignment
        mid = group_cycle(16 * 512 + 137)
        outages.append((mid, mid + 700))
        late = frame_end_cycle(27) + 25
        outages.append((late, late + 300))
        resume = group_cycle(36 * 512 + 60)
        outages.append((resume, resume + 200))
        waiting = group_cycle(36 * 512 + 300)
        outages.append((waiting, waiting + 100))
        # core reset late in a frame, after the previous frame has left
        reset_at = group_cycle(41 * 512 + 440)
        reset_until = reset_at + 6
        outages.append((reset_at, reset_at + 650))

    aligned_from = int(cycles[0])
    last_cycle = int(cycles[-1]) + 1

    aligned = np.zeros(last_cycle + 1, dtype=bool)
    aligned[aligned_from:] = True
    for first, end in outages:
        aligned[first:end] = False

    # expected stream, frame by frame
    channelizer = chan.Channelizer()
    expected = []
    frame_ends = set()
    running = False
    block = []
    tag = 0
    group_at = dict(zip(cycles.tolist(), range(characters)))
    previous_aligned = False
    present = np.zeros(last_cycle + 1, dtype=np.int64) - 1
    for cycle in range(last_cycle + 1):
        if cycle == reset_at:
            running = False
            block = []
            channelizer.clear()
            previous_aligned = False
        if previous_aligned and not aligned[cycle]:
            if running:
                running = False
                block = []
                channelizer.clear()
            expected.append("1 00 00000000 000000 00000000")
        previous_aligned = aligned[cycle]
        index = group_at.get(cycle)
        if index is None or not aligned[cycle]:
            continue
        present[cycle] = index
        count = counts[index]
        if not running:
            if count % 512 != 0:
                continue
            running = True
            block = []
            tag = count >> 9
        block.append(words[index])
        if len(block) == 512:
            frame_ends.add(cycle)
            real, imag, energy = channelizer.frame(np.array(block), tag)
            samples = chan.sample_word(real, imag)
            for channel in range(64):
                expected.append(f"0 {channel:02x} {int(samples[channel]):08x} "
                                f"{int(energy[channel]):06x} {tag:08x}")
            block = []
            tag = (count + 1) >> 9

    with open(folder / "stimulus.hex", "w") as out:
        for cycle in range(last_cycle + 1):
            index = present[cycle]
            reset_n = int(not reset_at <= cycle < reset_until)
            if index < 0:
                out.write(f"{reset_n} 0 0 {int(aligned[cycle])} 0 00000000 00000000\n")
                continue
            count = int(counts[index])
            out.write(f"{reset_n} 1 {int(count % 512 == 0)} 1 {int(cycle in frame_ends)} "
                      f"{int(words[index]):08x} {count >> 9:08x}\n")

    with open(folder / "expected.hex", "w") as out:
        out.write("\n".join(expected) + "\n")

    frames = sum(1 for line in expected if line.startswith("0 00 "))
    breaks = sum(1 for line in expected if line.startswith("1 "))
    print(f"vectors: {last_cycle + 1} cycles, {frames} frames, {breaks} breaks, ppm {ppm:+.0f}")


if __name__ == "__main__":
    main()
