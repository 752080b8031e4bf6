#!/usr/bin/env python3
"""Cell models for gate-level runs of the project's own checks."""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["L", "SL"]
OWN_MODELS = ["tb/models/ICGx1_ASAP7_75t_L.v"]
MACRO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]


def read_modules(path):
    """Return {module: [(direction, port), ...]} in port order."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule\b", text, re.S):
        name, ports, body = match.group(1), match.group(3), match.group(4)
        order = [p.strip() for p in ports.split(",")] if ports and ports.strip() else []
        direction = {}
        for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            if "[" in names:
                raise SystemExit(f"kit-cells: vector port in {name} of {path} is not handled")
            for port in names.split(","):
                direction[port.strip()] = kind
        missing = [p for p in order if p not in direction]
        if missing:
            raise SystemExit(f"kit-cells: ports {missing} of {name} in {path} have no direction")
        modules[name] = [(direction[p], p) for p in order]
    return modules


def wrapper(name, kit_name, ports):
    if not ports:
        return f"module {name};\nendmodule\n"
    lines = [f"module {name} ({', '.join(p for _, p in ports)});"]
    for kind, port in ports:
        lines.append(f"  {kind} {port};")
    connections = ", ".join(f".{p}({p})" for _, p in ports)
    lines.append(f"  {kit_name} kit ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the wrappers and the file list")
    args = parser.parse_args()

    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    os.makedirs(args.out, exist_ok=True)

    # Read the kit's RVT models, which are the only ones it has
    kit_paths = [os.path.join(stdcell, name) for name in KIT_FILES]
    for path in kit_paths + OWN_MODELS + MACRO_MODELS:
        if not os.path.isfile(path):
            print(f"FAIL kit-cells: {path} is missing")
            return 1
    modules = {}
    for path in kit_paths:
        modules.update(read_modules(path))
    own = set()
    for path in OWN_MODELS:
        own.update(read_modules(path))
    print(f"kit-cells: {len(modules)} RVT models in {stdcell}")

    # Write LVT and SLVT wrappers around the RVT models, since the logic is the same
    text = ["`timescale 1ns/1ps"]
    count = 0
    for kit_name, ports in sorted(modules.items()):
        if not kit_name.endswith("_ASAP7_75t_R"):
            continue
        for flavor in FLAVORS:
            name = kit_name[: -len("R")] + flavor
            if name in own:
                continue
            text.append(wrapper(name, kit_name, ports))
            count += 1
    wrappers = os.path.join(args.out, "kit_flavors.v")
    with open(wrappers, "w") as out:
        out.write("\n".join(text))

    # List the models in compile order
    files = kit_paths + [os.path.abspath(p) for p in OWN_MODELS + MACRO_MODELS] + [os.path.abspath(wrappers)]
    with open(os.path.join(args.out, "cells.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    print(f"kit-cells: {count} LVT and SLVT wrappers in {wrappers}, own models {sorted(own)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
