#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, one name a line.

The functional ECO's placement reads the start's extraction for the nets that
the patch leaves alone; a net whose pins changed must fall back to the
placement estimate, because its extracted wire no longer reaches its pins.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef NAMES OUT.spef")
    source, names_file, target = sys.argv[1:]
    names = {plain(line.strip()) for line in open(names_file) if line.strip()}

    dropped_keys = set()
    found = set()
    dropped = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                key, _, name = line.rstrip("\n").partition(" ")
                if key[1:].isdigit():
                    if plain(name) in names:
                        dropped_keys.add(key)
                        found.add(plain(name))
                else:
                    in_map = False
            elif in_map and not line.strip():
                pass
            if line.startswith("*D_NET "):
                skipping = line.split()[1] in dropped_keys
                if skipping:
                    dropped += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef: {dropped} of {len(names)} listed nets dropped from {source}; "
          f"{len(names - found)} listed nets not in it")


if __name__ == "__main__":
    main()
