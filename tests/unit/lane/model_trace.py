import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from brx_model import lane  # noqa: E402


def lanes(text, width):
    # bits that were never written are unknown in the trace and read as 0
    value = int(text.translate(str.maketrans("xXzZ", "0000")), 16 if width > 1 else 2)
    return [(value >> (width * index)) & ((1 << width) - 1) for index in range(4)]


def compare(path):
    rows = [line.split() for line in open(path)]
    deskew = lane.Deskew()
    failures = []
    groups = 0
    events = 0
    for cycle, row in enumerate(rows):
        if len(row) != 11:
            failures.append(f"cycle {cycle}: unreadable line")
            break
        if cycle > 0:
            if [bool(bit) for bit in lanes(row[5], 1)] != deskew.pop:
                failures.append(f"cycle {cycle}: pop {row[5]}, model {deskew.pop}")
            if row[6] == "1":
                groups += 1
                group = deskew.groups[groups - 1] if groups <= len(deskew.groups) else None
                if group is None or group.data != int(row[7], 16):
                    failures.append(f"cycle {cycle}: group {row[7]}, model {group}")
            if row[8] == "1":
                events += 1
                event = deskew.events[events - 1] if events <= len(deskew.events) else None
                if event is None or (event.code, event.lanes) != (int(row[9], 16), int(row[10], 16)):
                    failures.append(f"cycle {cycle}: event {row[9]} {row[10]}, model {event}")
            if groups != len(deskew.groups) or events != len(deskew.events):
                failures.append(f"cycle {cycle}: {groups} groups and {events} events, model {len(deskew.groups)} and {len(deskew.events)}")
        heads = [(bool(valid), kind, data) for valid, kind, data in
                 zip(lanes(row[0], 1), lanes(row[1], 3), lanes(row[2], 8))]
        deskew.cycle(heads, [bool(bit) for bit in lanes(row[3], 1)], [bool(bit) for bit in lanes(row[4], 1)])
        if len(failures) >= 10:
            break
    if not rows or groups == 0:
        failures.append("no groups in the trace")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} model against {path}: {len(rows)} cycles, {groups} groups, {events} events")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if all([compare(path) for path in sys.argv[1:]]) else 1)
