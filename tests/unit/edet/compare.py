#!/usr/bin/env python3
"""Compares the testbench logs with the model's expected logs."""
import os
import sys

NAMES = ('states', 'reads', 'dumps', 'wideband')


def main():
    directory = sys.argv[1]
    failed = []
    for name in NAMES:
        expected_path = os.path.join(directory, name + '.exp')
        actual_path = os.path.join(directory, name + '.log')
        if not os.path.exists(actual_path):
            print('%s: no testbench log' % name)
            failed.append(name)
            continue
        expected = open(expected_path).read().split('\n')
        actual = open(actual_path).read().split('\n')
        mismatch = None
        for n in range(max(len(expected), len(actual))):
            want = expected[n] if n < len(expected) else '<end>'
            got = actual[n] if n < len(actual) else '<end>'
            if want != got:
                mismatch = (n + 1, want, got)
                break
        lines = len([line for line in expected if line])
        if mismatch:
            print('%s: FAIL at line %d: expected "%s", got "%s"' % ((name,) + mismatch))
            failed.append(name)
        else:
            print('%s: PASS, %d lines' % (name, lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
