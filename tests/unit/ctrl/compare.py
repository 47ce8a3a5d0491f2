#!/usr/bin/env python3
"""Compares the records and configuration seen by the testbench with the model's."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

from brx_model import ctrl  # noqa: E402


def main():
    directory = sys.argv[1]
    failed = False
    words = []
    with open(os.path.join(directory, 'records.log')) as handle:
        for line in handle:
            tag, data, last = line.split()
            if tag != 'M':
                raise ValueError(line)
            words.append((int(data, 16), last == '1'))
    try:
        groups = ctrl.by_group(ctrl.split_records(words))
    except ValueError as error:
        print('records: FAIL, %s' % error)
        return 1
    expected = {'burst': [], 'lane': [], 'command': []}
    with open(os.path.join(directory, 'records.exp')) as handle:
        for line in handle:
            fields = line.split()
            expected[fields[0]].append([int(word, 16) for word in fields[1:]])
    for group in ('burst', 'lane', 'command'):
        want = expected[group]
        got = groups[group]
        for n in range(max(len(want), len(got))):
            a = want[n] if n < len(want) else None
            b = got[n] if n < len(got) else None
            if a != b:
                text = lambda r: 'none' if r is None else ' '.join('%016x' % w for w in r)
                print('%s records: FAIL at record %d: expected %s, got %s' % (group, n + 1, text(a), text(b)))
                failed = True
                break
        else:
            print('%s records: PASS, %d records' % (group, len(want)))
    want = open(os.path.join(directory, 'config.exp')).read().split('\n')
    got = open(os.path.join(directory, 'config.log')).read().split('\n')
    if want != got:
        print('config: FAIL, expected %s, got %s' % (want, got))
        failed = True
    else:
        print('config: PASS, %d lines' % (len(want) - 1))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
