#!/usr/bin/env python3
"""Writes the stimulus of the command and message unit testbench and the
records that the model expects, by group.

Usage: gen.py OUTDIR [--bad command|report|lane]
"""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

from brx_model import ctrl  # noqa: E402


def snapshot_word(snapshot, address):
    return ((snapshot * 0x10000 + address) * 2654435761 + 0x5A5A) & 0xFFFFFFFF


class Snapshot:

    def __init__(self):
        self.tag = 0


class DetectorStub:
    """The snapshot side that the testbench plays."""

    def __init__(self):
        self.states = [0, 0]
        self.busy = [False, False]
        self.answer = True
        self.snapshots = [Snapshot(), Snapshot()]

    def state(self, index):
        return self.states[index]

    def wideband_busy(self, index):
        return self.busy[index]

    def wideband_start(self, index, aligned):
        if self.answer:
            self.states[index] = 3
            self.busy[index] = True
        return self.answer

    def release(self, index):
        self.states[index] = 0

    def dump(self, index, first, count):
        return [snapshot_word(index, (first + n) % 512) for n in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('outdir')
    parser.add_argument('--bad', choices=('command', 'report', 'lane', 'config'))
    args = parser.parse_args()
    rng = random.Random(11)

    stub = DetectorStub()
    unit = ctrl.Ctrl(stub)
    stimulus = []
    expected = {'burst': [], 'lane': [], 'command': []}
    config = []

    status = {
        ctrl.STATUS: 0,
        ctrl.TIME_FRAME: 0x1234_5678,
        ctrl.GRID_CYCLES_LAST: 0xE_1234,
        ctrl.GRID_CYCLES_MAX: 0xF_4321,
        ctrl.DROPPED_TRIGGERS: 0x0123,
    }
    lane_errors = [0x11, 0x2222, 0x0, 0xFFFF]
    for n in range(4):
        status[ctrl.LANE_ERRORS + n] = lane_errors[n]
    misc = {'sync_n': 1, 'aligned': 1, 'in_reset': 0x5, 'busy': 0x9}

    def refresh_status():
        status[ctrl.STATUS] = ctrl.status_value(misc['aligned'], misc['sync_n'], misc['in_reset'],
                                                stub.states, misc['busy'])

    stimulus.append('MISC %d %d %d %d' % (misc['sync_n'], misc['aligned'], misc['in_reset'], misc['busy']))
    stimulus.append('STAT %08x %05x %05x %04x' % (status[ctrl.TIME_FRAME], status[ctrl.GRID_CYCLES_LAST],
                                                   status[ctrl.GRID_CYCLES_MAX], status[ctrl.DROPPED_TRIGGERS]))
    stimulus.append('LERR %04x %04x %04x %04x' % tuple(lane_errors))
    stimulus.append('READY 70')

    def command(words, records_out=True):
        for word in words:
            stimulus.append('CMD %08x' % word)
        refresh_status()
        records = unit.execute(words, status=status, aligned=bool(misc['aligned']))
        expected['command'].extend(records)

    def check_config():
        regs = unit.registers
        stimulus.append('CFG')
        config.append('C %06x %d %04x %d %02x' % (regs.threshold, regs.detect_enable, regs.rate_step,
                                                   regs.payload_bits, regs.sync_timeout))

    # reset values, then every register written and read back
    check_config()
    for address in list(range(0x00, 0x20)):
        command([ctrl.packets([(ctrl.READ << 24) | address])[0][0]])
    stimulus.append('WAIT 200')
    for address, value in ((1, 0xFFFF_FFFF), (2, 0x89AB_CDEF), (3, 7), (4, 0x1234_5678), (5, 0x1FF),
                           (0, 0), (8, 0xFFFF_FFFF), (0x3F, 1)):
        command([(ctrl.WRITE << 24) | address, value])
        command([(ctrl.READ << 24) | address])
    stimulus.append('WAIT 50')
    check_config()
    for value in (8, 56, 57, 0, 20):
        command([(ctrl.WRITE << 24) | 3, value])
        stimulus.append('WAIT 4')
        check_config()
    command([(ctrl.WRITE << 24) | 0x12, 0])
    command([(ctrl.WRITE << 24) | 0x10, 0xFFFF])
    stimulus.append('WAIT 20')
    config.append('L 2')
    config.append('L 0')
    command([0xEE12_3456])
    command([0x0000_0000])
    if args.bad == 'command':
        stimulus.append('CMD ee123457')
        expected['command'].append(ctrl.command_record(1, 0xEE, 0xEE12_3456))
    stimulus.append('WAIT 100')

    # wideband captures, dumps and releases against the snapshot stub
    stimulus.append('SYNC')
    stimulus.append('SNAP 0 2 0 00000055')
    stimulus.append('SNAP 1 1 0 00000066')
    stub.states = [2, 1]
    stub.snapshots[0].tag = 0x55
    stub.snapshots[1].tag = 0x66
    command([(ctrl.DUMP_OP << 24) | (1 << 20) | 5])
    command([(ctrl.DUMP_OP << 24) | (3 << 9) | 510])
    command([(ctrl.DUMP_OP << 24) | (255 << 9) | 100])
    command([(ctrl.RELEASE << 24) | 0])
    stimulus.append('SYNC')
    stimulus.append('ANSWER 0')
    stub.answer = False
    command([(ctrl.CAPTURE << 24) | 1])
    stimulus.append('SYNC')
    stimulus.append('ANSWER 1')
    stimulus.append('SNAP 1 0 0 00000066')
    stub.answer = True
    stub.states[1] = 0
    command([(ctrl.CAPTURE << 24) | 1])
    stimulus.append('WAIT 30')
    command([(ctrl.DUMP_OP << 24) | (1 << 20) | 5])
    command([(ctrl.RELEASE << 24) | 1])
    stimulus.append('SYNC')
    stimulus.append('SNAP 1 3 0 00000777')
    stub.busy[1] = False
    stub.snapshots[1].tag = 0x777
    stimulus.append('WBDONE 1 1')
    stimulus.append('WAIT 30')
    expected['command'].append(unit.capture_finished(1, True))
    command([(ctrl.DUMP_OP << 24) | (1 << 20) | (6 << 9) | 508])
    command([(ctrl.RELEASE << 24) | 1])
    stimulus.append('SYNC')
    command([(ctrl.READ << 24) | ctrl.STATUS])
    stimulus.append('SYNC')
    stimulus.append('WBDONE 0 0')
    stimulus.append('WAIT 30')
    expected['command'].append(unit.capture_finished(0, False))

    # burst reports with payloads, lane events, back-pressure
    for n in range(12):
        context = n % 4
        bits = unit.registers.payload_bits
        payload = rng.getrandbits(56)
        decoded = n % 3 != 2
        if decoded:
            stimulus.append('SYNCREPORT')
            stimulus.append('PAY %d %014x' % (context, payload))
        fields = dict(context=context, status=0 if decoded else rng.choice((1, 2, 3, 4, 5)),
                      gmsk=n & 1, channel=rng.randrange(64), fft_bin=rng.randrange(512),
                      hypothesis=rng.randrange(32), tag=rng.getrandbits(32), end_frame=rng.getrandbits(32),
                      peak=rng.getrandbits(16), noise=rng.getrandbits(16))
        stimulus.append('RPT %d %d %d %d %08x %d %d %04x %04x %08x' % (
            fields['context'], fields['status'], fields['gmsk'], fields['channel'], fields['tag'],
            fields['fft_bin'], fields['hypothesis'], fields['peak'], fields['noise'], fields['end_frame']))
        if args.bad == 'report' and n == 5:
            fields['peak'] ^= 1
        expected['burst'].append(ctrl.burst_report(payload=payload if decoded else 0,
                                                   payload_bits=bits if decoded else 0, **fields))
        code = rng.randrange(1, 5)
        lanes = rng.randrange(16)
        frame = rng.getrandbits(32)
        stimulus.append('EVT %d %d %d %08x' % (code, lanes, n & 15, frame))
        expected['lane'].append(ctrl.lane_event_record(code, lanes, n & 15, frame))
        command([(ctrl.READ << 24) | rng.choice((0, 2, 0x0C, 0x11))])
        stimulus.append('WAIT %d' % rng.randrange(1, 30))

    # a full lane event queue loses the newest events
    stimulus.append('SYNC')
    stimulus.append('READY 0')
    stimulus.append('WAIT 5')
    for n in range(7):
        frame = 0x100 + n
        stimulus.append('EVT 2 3 0 %08x' % frame)
        stimulus.append('WAIT 1')
        if n < 5:
            expected['lane'].append(ctrl.lane_event_record(2, 3, 0, frame))
    if args.bad == 'lane':
        expected['lane'].append(ctrl.lane_event_record(2, 3, 0, 0x105))
    stimulus.append('WAIT 5')
    stimulus.append('READY 100')
    stimulus.append('SYNC')
    stimulus.append('END')

    if args.bad == 'config':
        config[0] = config[0].replace('004000', '004001')

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, 'stimulus.txt'), 'w') as handle:
        handle.write('\n'.join(stimulus) + '\n')
    with open(os.path.join(args.outdir, 'config.exp'), 'w') as handle:
        handle.write('\n'.join(config) + '\n')
    with open(os.path.join(args.outdir, 'records.exp'), 'w') as handle:
        for group in ('burst', 'lane', 'command'):
            for record in expected[group]:
                handle.write('%s %s\n' % (group, ' '.join('%016x' % word for word in record)))


if __name__ == '__main__':
    main()
