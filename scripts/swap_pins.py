#!/usr/bin/env python3
"""Write a copy of an abstract LEF with two pins' shapes swapped, as a bad input for the pin-order check.

Usage: swap_pins.py LEF PIN PIN > OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path, first, second = sys.argv[1:]
    text = open(path).read()
    ports = {}
    for name in (first, second):
        match = re.search(r"^\s*PIN " + re.escape(name) + r"\n.*?(^\s*PORT\n.*?^\s*END\n)", text, re.S | re.M)
        if not match:
            print(f"swap_pins: no pin {name} in {path}", file=sys.stderr)
            return 1
        ports[name] = match
    # Replace the later one first, so that the earlier one's offsets still hold
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -ports[pair[0]].start(1)):
        match = ports[name]
        text = text[:match.start(1)] + ports[other].group(1) + text[match.end(1):]
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
