#!/usr/bin/env python3
"""Four-state run after both resets, on the RTL and on a netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ITEMS = ["hit_ready", "fill_tready", "tri_valid", "reg_ack", "tri_error while tri_valid", "register read", "hit"]
TESTBENCH = "tb/xprop_tb.sv"
RTL_MODELS = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/TIEHIx1_ASAP7_75t_L.sv", "tb/models/TIELOx1_ASAP7_75t_L.sv",
              "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]


def run(label, files, netlist, args, defines=()):
    """Simulate one design and return the number of failed items."""
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL xprop {label}: {missing[0]} is missing")
        return 1
    os.makedirs(args.out, exist_ok=True)
    listing = os.path.join(args.out, f"{label}.f")
    with open(listing, "w") as out:
        out.write("".join(f"+define+{define}\n" for define in defines))
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(args.out, f"{label}.log")
    command = shlex.split(args.sim) + ["--top", "xprop_tb", "--files", listing, "--log", log,
                                       "--timeout", str(args.timeout)]
    if netlist:
        command.append("--netlist")
    print(f"xprop {label}: simulating {len(files)} files, log in {log}", flush=True)
    try:
        status = subprocess.run(command, timeout=args.timeout + 60).returncode
        lines = open(log).read().splitlines()
    except subprocess.TimeoutExpired:
        print(f"FAIL xprop {label}: no result after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"FAIL xprop {label}: {error}")
        return 1

    # Read every item from the log
    failures = 0
    results = {}
    for line in lines:
        match = re.match(r"^(PASS|FAIL) (.+?): (.*)$", line)
        if match:
            results[match.group(2)] = (match.group(1), match.group(3))
        elif line.startswith("xprop:"):
            print(f"  {line}")
    for item in ITEMS:
        verdict, detail = results.get(item, ("FAIL", "no result in the log"))
        print(f"{verdict} xprop {label} {item}: {detail}")
        failures += verdict != "PASS"
    if status != 0 or "XPROP PASS" not in lines:
        errors = [line for line in lines if line.startswith("ERROR")]
        tail = errors[:2] + [line for line in lines if "FAIL" in line][:3] or lines[-5:]
        if errors:
            print(f"FAIL xprop {label}: {len(errors)} errors reported by the simulation, the first: {errors[0]}")
        print(f"FAIL xprop {label}: the simulation exited with {status}: " + " | ".join(tail))
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator hook command")
    parser.add_argument("--cells", help="file list of the cell models, for --netlist")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist to run")
    parser.add_argument("--rtl", action="store_true", help="run the RTL of the design description")
    parser.add_argument("--design", default="design.json", help="the level's design description, with its defines")
    parser.add_argument("--out", default="build/own-checks/xprop", help="work folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    args = parser.parse_args()

    if not args.rtl and not args.netlist:
        print("FAIL xprop: nothing to run")
        return 1
    failures = 0

    # Run the RTL
    if args.rtl:
        try:
            design = json.load(open(args.design))
            sources = design["files"]
            defines = [f"{name}={value}" for name, value in (design.get("defines") or {}).items()]
        except (OSError, KeyError, ValueError, AttributeError) as error:
            print(f"FAIL xprop rtl: {args.design}: {error}")
            return 1
        print(f"xprop rtl: {args.design}, defines: {', '.join(defines) or 'none'}")
        failures += run("rtl", RTL_MODELS + sources + [TESTBENCH], False, args, defines)

    # Run each netlist with the kit's cell models
    for netlist in args.netlist:
        try:
            models = [line.strip() for line in open(args.cells or "") if line.strip()]
        except OSError as error:
            print(f"FAIL xprop netlist: cell models: {error}")
            failures += 1
            continue
        label = "netlist_" + os.path.splitext(os.path.basename(netlist))[0]
        failures += run(label, models + [netlist, TESTBENCH], True, args)

    print(f"xprop: {'FAIL' if failures else 'PASS'}, {failures} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
