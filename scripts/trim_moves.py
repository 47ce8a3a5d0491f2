#!/usr/bin/env python3
"""Latest arrival of each core_clk register group in two tables of
flow/eco_trim.tcl, such as an ECO round's input and the signed-off layout.

usage: trim_moves.py BEFORE_LOG AFTER_LOG
"""
import re
import sys

# a group whose first register has no tap on its clock path prints no tap
ROW = re.compile(r"eco trim: (\S+)\s+(\d+) (\d+\.\d+) (\d+\.\d+)(?: (\S+))?(?:\s+(picked|over))?$")
OTHER = re.compile(r"eco trim: (\d+ core_clk registers|groups by |WARNING |\d+ of \d+ groups over |\S+ drives )")


def read_table(path):
    table = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("eco trim: "):
                continue
            match = ROW.match(line.rstrip())
            if match:
                buffer, count, earliest, latest, tap, mark = match.groups()
                table[buffer] = (int(count), float(latest), mark)
            elif not OTHER.match(line):
                sys.exit(f"trim moves: unparsed line in {path}: {line.rstrip()}")
    if not table:
        sys.exit(f"trim moves: no group table in {path}")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = (read_table(path) for path in sys.argv[1:])
    rows = []
    for buffer, (count, latest, mark) in before.items():
        if mark == "picked":
            continue
        if buffer not in after:
            sys.exit(f"trim moves: group {buffer} is missing on the signed-off layout")
        rows.append((latest, after[buffer][1], buffer, count, after[buffer][0]))
    rows.sort(reverse=True)
    print(f"{'group':24} {'registers':>9} {'before':>7} {'after':>7} {'move':>7}")
    for latest, later, buffer, count, count_after in rows:
        note = "" if count == count_after else f"  ({count_after} registers after)"
        print(f"{buffer:24} {count:9d} {latest:7.3f} {later:7.3f} {later - latest:+7.3f}{note}")
    # a group that took in a trimmed group's registers is not counted
    moves = [later - latest for latest, later, _, count, count_after in rows if count == count_after]
    top = rows[0]
    print(f"largest rise {max(moves):+.3f} ns over {len(moves)} unchanged groups, "
          f"latest group before {top[2]} at {top[0]:.3f} ns, "
          f"latest after {max(r[1] for r in rows):.3f} ns")


if __name__ == "__main__":
    main()
