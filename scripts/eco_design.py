#!/usr/bin/env python3
"""Design description of a patched copy of the RTL and testbench."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py design.json COPY_DIR", file=sys.stderr)
        return 2
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    # Point the RTL and the testbench at the copy; data, model and flow stay the release's
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{copy}/{path}" for path in bench["inc"]]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
