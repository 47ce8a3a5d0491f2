import sys


def groups(path):
    clears, reports, payloads = [], [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'C':
                clears.append(int(fields[1], 16))
            elif fields[0] == 'R':
                reports.append(tuple(int(value, 16) for value in fields[1:]))
            elif fields[0] == 'P':
                payloads.setdefault(int(fields[1], 16), []).append(int(fields[2], 16))
            else:
                raise ValueError('unparsed line in %s: %s' % (path, line.rstrip()))
    return clears, reports, payloads


def main():
    expected = groups(sys.argv[1])
    actual = groups(sys.argv[2])
    names = ('channel releases', 'reports', 'payload writes')
    failed = False
    for name, want, got in zip(names, expected, actual):
        if want != got:
            failed = True
            print('MISMATCH in %s' % name)
            print('  model: %s' % (want,))
            print('  RTL:   %s' % (got,))
    if not expected[1]:
        print('MISMATCH: the model gave no report, so the case checks nothing')
        failed = True
    if failed:
        sys.exit(1)
    print('match: %d releases, %d reports, %d payload writes' % (
        len(expected[0]), len(expected[1]), sum(len(v) for v in expected[2].values())))


if __name__ == '__main__':
    main()
