import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model', 'tests'))

from brx_model import demod  # noqa: E402
from test_demod import ACQ_DELAY, Burst  # noqa: E402

PAYLOAD_BITS = 24
SYNC_TIMEOUT = 60
RATE_STEP = 0x10


def bits(rng):
    return [rng.randint(0, 1) for _ in range(PAYLOAD_BITS)]


def scenario(name):
    """Bursts, acquisition results by frame, break frames, frames with report_ready held low,
    frames whose discard is lost, frames whose result comes in the cycle after the tick,
    and the frame span."""
    rng = random.Random(name)
    bursts = []
    acq = {}
    breaks = set()
    holds = set()
    lost = set()
    after = set()
    if name == 'contexts':
        plan = [
            (5, 10, 16, False),
            (20, -40, 18, True),
            (20, 100, 14, False),
            (63, 3, 16, True),
            (40, 0, 16, False),
        ]
        for index, (channel, fft_bin, hypothesis, gmsk) in enumerate(plan):
            burst = Burst(bits(rng), gmsk=gmsk, channel=channel, fft_bin=fft_bin, hypothesis=hypothesis,
                          tag=2000 + 3 * index, noise=50.0, seed=index, delay=rng.uniform(0, 4))
            bursts.append(burst)
            acq[burst.tag + ACQ_DELAY - 1] = burst.acq()
        # a duplicate, a rejected result and a burst that never shows its word
        acq[2000 + ACQ_DELAY + 20] = dict(bursts[1].acq(), bin=(-40 + 9) & 0x1FF, tag=2030)
        acq[2000 + ACQ_DELAY + 30] = dict(bursts[4].acq(), channel=33, reject=1)
        silent = Burst([0] * PAYLOAD_BITS, channel=50, tag=2900, preamble=400)
        bursts.append(silent)
        acq[2900 + ACQ_DELAY - 1] = silent.acq()
        first, last = 2000 + ACQ_DELAY - 2, 2900 + ACQ_DELAY + 300
    elif name == 'lost':
        # the second rejected result meets the first one's report still waiting, so it is lost
        # and only its channel is released
        for frame, channel in ((3004, 12), (3006, 25), (3008, 26), (3014, 40)):
            acq[frame] = dict(channel=channel, tag=frame - ACQ_DELAY, bin=rng.randrange(512),
                              hypothesis=rng.randrange(32), peak=rng.getrandbits(16), noise=rng.getrandbits(16),
                              reject=1)
        holds.update(range(3003, 3011))
        lost.update((3006, 3008))
        first, last = 3000, 3020
    elif name == 'after_tick':
        # channel 0's sample is pending when a result after the tick allocates the next context
        tracked = Burst(bits(rng), channel=0, fft_bin=20, tag=4000, noise=50.0, seed=20, delay=1.5)
        second = Burst(bits(rng), gmsk=True, channel=24, fft_bin=-30, hypothesis=15, tag=4004, noise=50.0,
                       seed=21)
        bursts += [tracked, second]
        acq[4000 + ACQ_DELAY - 1] = tracked.acq()
        acq[4004 + ACQ_DELAY - 1] = second.acq()
        after.add(4004 + ACQ_DELAY - 1)
        first, last = 4000 + ACQ_DELAY - 2, 4000 + ACQ_DELAY + 500
    else:
        for index, channel in enumerate((7, 8)):
            burst = Burst(bits(rng), gmsk=bool(index), channel=channel, fft_bin=-5, tag=1000 + 100 * index,
                          noise=50.0, seed=index + 10)
            bursts.append(burst)
            acq[burst.tag + ACQ_DELAY - 1] = burst.acq()
        late = Burst(bits(rng), channel=30, tag=1200)
        bursts.append(late)
        acq[1200 + ACQ_DELAY - 1] = late.acq()
        breaks.add(1000 + ACQ_DELAY + 420)
        first, last = 1000 + ACQ_DELAY - 2, 1000 + ACQ_DELAY + 500
    return bursts, acq, breaks, holds, lost, after, first, last


def write_case(name, directory, wrong):
    bursts, acq, breaks, holds, lost, after, first, last = scenario(name)
    model = demod.Demodulator(payload_bits=PAYLOAD_BITS, sync_timeout=SYNC_TIMEOUT, rate_step=RATE_STEP)
    events = []
    stimulus = ['%x %x %x' % (PAYLOAD_BITS, SYNC_TIMEOUT, RATE_STEP)]
    bad = wrong
    for frame in range(first, last):
        if frame in breaks:
            events += model.chan_break()
        result = acq.get(frame)
        step = model.tick(frame, result)
        if frame in lost:
            step = [event for event in step if event[0] != 'report' or event[1].tag != result['tag']]
        events += step
        samples = [0] * demod.CHANNELS
        for channel in range(demod.CHANNELS):
            real = imag = 0
            for burst in bursts:
                if burst.channel == channel:
                    r, i = burst.value(frame)
                    real += r
                    imag += i
            real = max(-32768, min(32767, real))
            imag = max(-32768, min(32767, imag))
            events += model.sample(frame, channel, real, imag)
            samples[channel] = ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
        fields = [frame, int(frame in breaks), int(frame in holds), int(result is not None) + int(frame in after)]
        if result is not None:
            fft_bin = result['bin']
            if bad:
                fft_bin ^= 1
                bad = False
            fields += [result['channel'], result['tag'], fft_bin, result['hypothesis'], result['peak'],
                       result['noise'], result.get('reject', 0)]
        else:
            fields += [0] * 7
        stimulus.append(' '.join('%x' % value for value in fields + samples))

    expected = []
    for event in events:
        if event[0] == 'clear':
            expected.append('C %x' % event[1])
        elif event[0] == 'payload':
            expected.append('P %x %x' % (event[1], event[2]))
        else:
            r = event[1]
            expected.append('R %x %x %x %x %x %x %x %x %x %x' % (
                r.context, r.status, r.gmsk, r.channel, r.tag, r.fft_bin, r.hypothesis, r.peak, r.noise,
                r.end_frame))
    with open(os.path.join(directory, name + '.stim'), 'w') as handle:
        handle.write('\n'.join(stimulus) + '\n')
    with open(os.path.join(directory, name + '.expect'), 'w') as handle:
        handle.write('\n'.join(expected) + '\n')
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', choices=('contexts', 'interrupt', 'lost', 'after_tick'))
    parser.add_argument('directory')
    parser.add_argument('--wrong', action='store_true', help='flip a bin bit in the RTL stimulus only')
    arguments = parser.parse_args()
    expected = write_case(arguments.case, arguments.directory, arguments.wrong)
    statuses = sorted(line.split()[2] for line in expected if line.startswith('R'))
    print('%s: %d reports, statuses %s' % (arguments.case, len(statuses), ' '.join(statuses)))


if __name__ == '__main__':
    main()
