#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx_model import cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write, all if none")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--verbose", action="store_true", help="list the model's grids, results and reports")
    arguments = parser.parse_args()

    failed = False
    for case in cases.all_cases():
        if arguments.names and case.name not in arguments.names:
            continue
        written, outcome = cases.files(case)
        folder = os.path.join(arguments.out, case.name)
        records = {group: len(outcome.group(group)) for group in ("burst", "lane", "command")}
        print(f"{case.name}: {case.frames} frames, records {records}")
        if arguments.verbose:
            for entry in outcome.log:
                print("  " + " ".join(str(item) for item in entry))
        for text in outcome.warnings:
            print(f"  warning: {text}")
            failed = True

        if arguments.check:
            for name, text in written.items():
                path = os.path.join(folder, name)
                if not os.path.exists(path) or open(path).read() != text:
                    print(f"  differs: {path}")
                    failed = True
            continue
        os.makedirs(folder, exist_ok=True)
        for name, text in written.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
