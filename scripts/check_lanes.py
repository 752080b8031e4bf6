#!/usr/bin/env python3
"""Lane count of a synthesized netlist: the lane units' registers and the ID register's lane field."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "mattock_cvd"
TESTBENCH = os.path.join(ROOT, "tests/lanes/id_read_tb.sv")
ID_UPPER = 0x435601
FLIP_FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)[HL]\w*_ASAP7_75t_(L|R|SL)$")
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def read_instances(path):
    """Return [(cell, instance)] of the one module in a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [TOP]:
        raise NetlistError(f"expected the one module {TOP}, found {modules or 'none'}")
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def check_registers(instances, lanes):
    """Count the flip-flops of every lane unit and return the failures."""
    flip_flops = 0
    lane_registers = {}
    for cell, name in instances:
        match = LANE.match(name)
        is_flip_flop = bool(FLIP_FLOP.match(cell))
        flip_flops += is_flip_flop
        if match:
            lane = int(match.group(1))
            lane_registers[lane] = lane_registers.get(lane, 0) + is_flip_flop
    print(f"lanes: {len(instances)} instances, {flip_flops} flip-flops")

    # Report the flip-flops of each unit, by the first part of their names
    units = {}
    for cell, name in instances:
        if FLIP_FLOP.match(cell):
            unit = re.split(r"[.$]", name.lstrip("\\"), maxsplit=1)[0]
            units[unit] = units.get(unit, 0) + 1
    for unit in sorted(units):
        print(f"lanes: unit {unit}: {units[unit]} flip-flops")

    # Report each lane found
    for lane in sorted(lane_registers):
        print(f"lanes: lane {lane}: {lane_registers[lane]} registers")
    in_lanes = sum(lane_registers.values())
    print(f"lanes: total {flip_flops} registers, {in_lanes} of them in {len(lane_registers)} lanes")

    # Compare with the expected count
    failures = []
    missing = [lane for lane in range(lanes) if lane not in lane_registers]
    extra = [lane for lane in sorted(lane_registers) if lane >= lanes]
    if missing:
        failures.append(f"lane {', '.join(map(str, missing))} missing")
    if extra:
        failures.append(f"lane {', '.join(map(str, extra))} present beyond {lanes} lanes")
    counts = sorted(set(lane_registers.values()))
    if len(counts) > 1:
        failures.append(f"lanes differ in register count ({', '.join(map(str, counts))})")
    if 0 in counts:
        failures.append("a lane has no registers")
    if flip_flops == 0:
        failures.append("no flip-flop in the netlist")
    if failures:
        print(f"lanes: FAIL registers: {'; '.join(failures)}")
    else:
        print(f"lanes: PASS registers: lanes 0 to {lanes - 1}, {counts[0]} registers each")
    return failures


def check_id(netlist, lanes, args):
    """Read the ID register in a gate-level run and return the failures."""
    try:
        models = [line.strip() for line in open(args.cells) if line.strip()]
    except OSError as error:
        return [f"cell models: {error}"]
    files = models + [netlist, args.testbench]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return [f"{missing[0]} is missing"]

    # Write the file list and run the hook
    os.makedirs(args.out, exist_ok=True)
    label = os.path.splitext(os.path.basename(netlist))[0]
    listing = os.path.join(args.out, f"id_read_{label}.f")
    with open(listing, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(args.out, f"id_read_{label}.log")
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(args.sim) + ["--top", "id_read_tb", "--files", listing, "--log", log, "--netlist",
                                       "--timeout", str(args.timeout)]
    print(f"lanes: simulating the ID read, log in {log}", flush=True)
    start = time.monotonic()
    try:
        status = subprocess.run(command, timeout=args.timeout + 60).returncode
        lines = open(log).read().splitlines()
    except subprocess.TimeoutExpired:
        return [f"no result after {args.timeout} s"]
    except OSError as error:
        return [f"simulation did not run: {error}"]
    seconds = time.monotonic() - start

    # Read the value from the log
    values = [match.group(1) for match in (re.match(r"^lanes: ID (\S+)$", line) for line in lines) if match]
    for line in lines:
        if line.startswith("lanes:") and not line.startswith("lanes: ID "):
            print(f"  {line}")
    if status != 0:
        tail = [line for line in lines if "FAIL" in line or line.startswith("ERROR")][:3] or lines[-3:]
        return [f"the simulation exited with {status} after {seconds:.1f} s: " + " | ".join(tail)]
    if len(values) != 1:
        return [f"{len(values)} ID lines in {log}, expected one"]
    if not re.fullmatch(r"[0-9a-fA-F]{8}", values[0]):
        return [f"ID {values[0]} is not a known 32-bit value"]
    value = int(values[0], 16)
    print(f"lanes: ID 0x{value:08x} read in {seconds:.1f} s of simulation")

    # Compare both fields
    failures = []
    if value >> 8 != ID_UPPER:
        failures.append(f"bits [31:8] read 0x{value >> 8:06x}, expected 0x{ID_UPPER:06x}")
    if value & 0xFF != lanes:
        failures.append(f"lane field reads {value & 0xFF}, expected {lanes}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the level")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--sim", default=os.path.join(ROOT, "tools/own_sim.sh"), help="simulator hook command")
    parser.add_argument("--out", default="build/lanes", help="work folder")
    parser.add_argument("--testbench", default=TESTBENCH, help="ID read testbench")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    if args.lanes < 1 or args.lanes > 255:
        print(f"lanes: FAIL lane count {args.lanes} is out of range")
        return 1
    if not os.path.isfile(args.netlist):
        print(f"lanes: FAIL {args.netlist} is missing")
        return 1
    print(f"lanes: {args.netlist} against {args.lanes} lanes", flush=True)

    # Count the lane units' registers
    failed = []
    try:
        if check_registers(read_instances(args.netlist), args.lanes):
            failed.append("registers")
    except (OSError, NetlistError) as error:
        print(f"lanes: FAIL registers: {args.netlist}: {error}")
        failed.append("registers")

    # Read the ID register
    failures = check_id(args.netlist, args.lanes, args)
    if failures:
        print(f"lanes: FAIL id: {'; '.join(failures)}")
        failed.append("id")
    else:
        print(f"lanes: PASS id: lane field {args.lanes}, bits [31:8] 0x{ID_UPPER:06x}")

    if failed:
        print(f"lanes: FAIL {', '.join(failed)}")
        return 1
    print("lanes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
