#!/usr/bin/env python3
"""Compares two GDS files record by record, with the dates of the library
and structure headers (BGNLIB, BGNSTR) left out, since the writer stamps
them at each run.

usage: gds_compare.py GDS GDS
"""
import struct
import sys

DATED = {0x0102, 0x0502}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds compare: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds compare: {path} has a bad record length at byte {offset}")
        yield kind, data[offset + 4:offset + length]
        offset += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = (list(records(path)) for path in sys.argv[1:])
    dated = 0
    if len(first) != len(second):
        print(f"gds compare: DIFFERENT, {len(first)} and {len(second)} records")
        sys.exit(1)
    for index, ((kind, body), (other_kind, other_body)) in enumerate(zip(first, second)):
        if kind != other_kind:
            print(f"gds compare: DIFFERENT, record {index} is {kind:04x} and {other_kind:04x}")
            sys.exit(1)
        if body != other_body:
            if kind in DATED:
                dated += 1
                continue
            print(f"gds compare: DIFFERENT, record {index} ({kind:04x}) differs")
            sys.exit(1)
    print(f"gds compare: EQUAL, {len(first)} records, {dated} header dates differ")


if __name__ == "__main__":
    main()
