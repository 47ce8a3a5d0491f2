#!/usr/bin/env python3
"""Compares the trim step's picks in every ECO round with the cells that
[frozen] excepts.

usage: trim_check.py SIGNOFF_TOML TRIM_LOG...
"""
import re
import sys
import tomllib


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    config_path, log_paths = sys.argv[1], sys.argv[2:]
    with open(config_path, "rb") as config_file:
        excepted = set(tomllib.load(config_file)["frozen"]["except"])

    # picked buffers and the cells that each drove, round by round
    picks = {}
    for log_path in log_paths:
        summary = None
        with open(log_path) as log:
            for line in log:
                match = re.match(r"eco trim: (\S+) drives (.+)$", line.strip())
                if match:
                    picks[match.group(1)] = match.group(2).split()
                elif line.startswith("eco trim:") and " groups over " in line:
                    summary = line.strip()
        if summary is None:
            sys.exit(f"trim check: no summary line in {log_path}")
        print(f"{log_path}: {summary}")
    expected = set(picks) | {cell for cells in picks.values() for cell in cells}

    for buffer in sorted(picks):
        print(f"trim check: picked {buffer}, drives {' '.join(picks[buffer])}")
    if expected != excepted:
        print("trim check: FAIL, [frozen] except in", config_path, "does not name the picks")
        for cell in sorted(expected - excepted):
            print(f"trim check: picked or moved but not excepted: {cell}")
        for cell in sorted(excepted - expected):
            print(f"trim check: excepted but not picked or moved: {cell}")
        sys.exit(1)
    print("trim check: PASS, [frozen] except names the picks and the cells that they drove")


if __name__ == "__main__":
    main()
