#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run.

usage: python3 scripts/worst_paths.py SIGNOFF_OUT RUN_NAME DEST

SIGNOFF_OUT is the sign-off run's folder for the block (the one that holds
timing/MODE/CORNER/setup.rpt and hold.rpt). For each report, the path with the
smallest slack is written to DEST/MODE_CORNER_setup.txt or _hold.txt, headed
by a line that names the run. A report that is missing, or in which no path
with a slack line is found, stops the script with an error.
"""
import pathlib
import re
import sys


def paths(text):
    """Yield (slack, lines) for each path of an OpenSTA report."""
    current = []
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            continue
        if not current:
            continue
        current.append(line)
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            yield float(match.group(1)), current
            current = []


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    out, run, dest = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    timing = out / "timing"
    modes = sorted(p for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"error: no timing reports under {timing}")
    dest.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        for corner in sorted(p for p in mode.iterdir() if p.is_dir()):
            for check in ("setup", "hold"):
                report = corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"error: {report} is missing")
                found = list(paths(report.read_text()))
                if not found:
                    sys.exit(f"error: no path with a slack line in {report}")
                slack, lines = min(found, key=lambda item: item[0])
                name = f"{mode.name}_{corner.name}_{check}.txt"
                header = f"# worst path of {mode.name}_{corner.name}_{check}, from the sign-off timing reports of {run}\n"
                (dest / name).write_text(header + "\n".join(lines) + "\n")
                print(f"{name}: {slack:+.4f} ns")


if __name__ == "__main__":
    main()
