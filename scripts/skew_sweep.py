#!/usr/bin/env python3
import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHARACTER_PS = 25000
SKEWS = range(9)
SIGNS = {10000: "+100 ppm", -10000: "-100 ppm"}


class SweepError(Exception):
    pass


def read_params(folder):
    path = os.path.join(folder, "params.hex")
    if not os.path.exists(path):
        raise SweepError(f"missing {path}")
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if number == 1 and text.startswith("//"):
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise SweepError(f"{path} line {number} is not a hex value: {text!r}")
    if len(values) < 9:
        raise SweepError(f"{path} has {len(values)} values, 9 are needed")
    skews = values[0:4]
    ppm_centi = values[4] - (1 << 32) if values[4] & 0x80000000 else values[4]
    phases = values[5:9]
    return skews, ppm_centi, phases


def bench_line(path):
    """Last BENCH line of a run's log, and whether any line reports a failure."""
    if not os.path.exists(path):
        raise SweepError(f"missing {path}")
    found = None
    failed = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("BENCH "):
                found = (number, text)
                failed = failed or text.startswith("BENCH FAIL")
    if found is None:
        raise SweepError(f"{path} has no BENCH line")
    return found, failed or found[1] != "BENCH PASS"


def lane_skews(skews, phases):
    arrivals = [skew * CHARACTER_PS + phase for skew, phase in zip(skews, phases)]
    reference = min(range(4), key=lambda lane: arrivals[lane])
    spans = {}
    for lane in range(4):
        if lane != reference:
            spans[lane] = (arrivals[lane] - arrivals[reference]) / CHARACTER_PS
    return reference, spans


def main():
    parser = argparse.ArgumentParser(description="Tabulate the lane skew sweep from the bench's run logs.")
    parser.add_argument("logs", help="folder with one run.case=NAME.log for each run, as the sign-off bench writes it")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="sweep cases, every sweep_* case if none")
    arguments = parser.parse_args()

    names = arguments.names or sorted(name for name in os.listdir(arguments.cases) if name.startswith("sweep"))
    runs = []
    cells = {(skew, sign): [] for skew in SKEWS for sign in SIGNS.values()}
    errors = []
    for name in names:
        try:
            skews, ppm_centi, phases = read_params(os.path.join(arguments.cases, name))
            if ppm_centi not in SIGNS:
                raise SweepError(f"{name} runs at {ppm_centi / 100:+g} ppm, not at +100 or -100 ppm")
            (line_number, line), failed = bench_line(os.path.join(arguments.logs, f"run.case={name}.log"))
        except SweepError as error:
            errors.append(str(error))
            continue

        # a failed run is an error even where another run passes its points
        if failed:
            errors.append(f"{name} failed, line {line_number}: {line}")

        sign = SIGNS[ppm_centi]
        reference, spans = lane_skews(skews, phases)
        runs.append((-ppm_centi, name, sign, skews, phases, reference, spans, line_number, line))

        # nearest whole character, halves rounded up
        for lane, span in spans.items():
            skew = math.floor(span + 0.5)
            if skew in SKEWS:
                cells[(skew, sign)].append((name, lane, span, line_number, line, failed))
            else:
                errors.append(f"{name} lane {lane} is {span:.2f} characters behind, outside 0 to 8")

    print(".. list-table:: Sweep runs")
    print("   :header-rows: 1")
    print()
    print("   * - Run")
    for heading in ("Lane clocks", "Skews, characters", "Phases, ps", "Earliest lane", "Lane skews, characters",
                    "Log line"):
        print(f"     - {heading}")
    for _, name, sign, skews, phases, reference, spans, line_number, line in sorted(runs):
        print(f"   * - ``case={name}``")
        print(f"     - {sign}")
        print(f"     - {', '.join(str(skew) for skew in skews)}")
        print(f"     - {', '.join(str(phase) for phase in phases)}")
        print(f"     - {reference}")
        print(f"     - {', '.join(f'lane {lane} at {span:.2f}' for lane, span in spans.items())}")
        print(f"     - line {line_number}, ``{line}``")
    print()

    misses = 0
    print(".. list-table:: Lane skew points")
    print("   :header-rows: 1")
    print()
    print("   * - Skew, characters")
    for sign in SIGNS.values():
        print(f"     - {sign}")
    for skew in SKEWS:
        print(f"   * - {skew}")
        for sign in SIGNS.values():
            entries = cells[(skew, sign)]
            if not entries:
                misses += 1
                print("     - miss, no lane of a sweep run")
                continue
            if all(entry[5] for entry in entries):
                misses += 1
            texts = [f"{'miss, ' if failed else ''}``case={name}`` lane {lane} at {span:.2f}, line {line_number}, ``{line}``"
                     for name, lane, span, line_number, line, failed in entries]
            print(f"     - {'; '.join(texts)}")
    print()

    for text in errors:
        print(f"error: {text}", file=sys.stderr)
    print(f"{misses} of {len(cells)} points missed, {len(errors)} errors", file=sys.stderr)
    return 1 if misses or errors else 0


if __name__ == "__main__":
    sys.exit(main())
