#!/usr/bin/env python3
"""Compare the abstracts of two grades: the outline and every pin must be the same.

Reads the MACRO's SIZE and each PIN section (direction, use and port shapes, with spacing normalized) of both
LEF files, and fails on any difference, on a missing section or on a file without pins. Obstructions are the
routed shapes of each grade's own layout, so they are counted and not compared.
"""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1[ \t]*(?=\n)", text, re.S):
        pins[match.group(1)] = re.sub(r"\s+", " ", match.group(2)).strip()
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END[ \t]*(?=\n)", text, re.S)
    return size.groups() if size else None, pins, obstructions.group(1).count("\n") + 1 if obstructions else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    (size_a, pins_a, obs_a), (size_b, pins_b, obs_b) = read(args.first), read(args.second)
    failures = 0
    if size_a is None or size_b is None or size_a != size_b:
        print(f"FAIL outline: {size_a} against {size_b}")
        failures += 1
    else:
        print(f"PASS outline: {size_a[0]} x {size_a[1]} um in both")
    if not pins_a or not pins_b:
        print(f"FAIL pins: {len(pins_a)} and {len(pins_b)} pins read")
        return 1
    names = sorted(set(pins_a) | set(pins_b))
    differing = [name for name in names if pins_a.get(name) != pins_b.get(name)]
    if differing:
        print(f"FAIL pins: {len(differing)} of {len(names)} differ, first {differing[:5]}")
        failures += 1
    else:
        print(f"PASS pins: all {len(names)} pins the same, with direction, use and shapes")
    print(f"compare: obstructions {obs_a} and {obs_b} lines, the routed shapes of each layout, not compared")
    print(f"compare: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
