#!/usr/bin/env python3
"""Group the failing endpoints that scripts/retime_paths.tcl writes by path class and by unit.

Each row is one endpoint's worst path. The class comes from the startpoint and endpoint names, in this order:
port paths, the register bridge, stream and directory addresses (and the other SRAM inputs), SRAM reads, the
dequantizer stages, memo to assembly, the chain step, and else the units at either end. The script stops on
a row that it cannot read.
"""

import argparse
import collections
import re
import sys

UNITS = [
    (r"^g_lane\[\d+\]\.u_lane\.", "lane"),
    (r"^u_stream\.", "stream"),
    (r"^u_directory\.", "directory"),
    (r"^u_memo\.", "memo"),
    (r"^u_assemble\.", "assembly"),
    (r"^u_intake\.", "intake"),
    (r"^u_fill\.", "fill"),
    (r"^u_regs\.", "registers"),
    (r"^u_reg_bridge\.", "register bridge"),
    (r"^u_pass\.", "pass-through"),
    (r"^u_(cfg_)?reset_sync\.", "reset"),
]


def unit_of(name):
    if "/" not in name and "." not in name:
        return "port"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def class_of(start, end):
    start_unit, end_unit = unit_of(start), unit_of(end)
    if "port" in (start_unit, end_unit):
        return "port paths"
    if "register bridge" in (start_unit, end_unit) or (start_unit == "registers") != (end_unit == "registers"):
        return "register bridge"
    if re.search(r"u_macro/(addr_in|wd_in|we_in|ce_in|w_mask_in)", end):
        bank = "stream and directory addresses" if end_unit in ("stream", "directory") else "memo bank inputs"
        return bank
    if re.search(r"u_macro(/rd_out.*)?$", start) or re.search(r"u_macro/rd_out", start):
        return "SRAM reads"
    if "u_dequant." in end:
        stage = "stage 2 (add, normalize, round)" if ".result[" in end else "stage 1 (order, align)"
        return f"dequantizer {stage}"
    if start_unit == "memo" and end_unit == "assembly":
        return "memo to assembly"
    if start_unit == "lane" and end_unit == "lane" and re.search(r"\.group_(x|y|z|error)\[", end):
        return "chain step"
    return f"other: {start_unit} to {end_unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="failing_CORNER.tsv files")
    args = parser.parse_args()
    for table in args.tables:
        with open(table) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:4] != ["check", "slack_ps", "startpoint", "endpoint"]:
                print(f"FAIL {table}: not a table of failing endpoints (header {header[:4]})")
                return 1
            groups = collections.defaultdict(lambda: [0, 0.0, 0.0, set()])
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    check, slack = fields[0], float(fields[1])
                    start, end = fields[2].rsplit("/", 1)[0] if "u_macro/" not in fields[2] else fields[2], fields[3]
                except (IndexError, ValueError):
                    print(f"FAIL {table}:{number}: unreadable row")
                    return 1
                if check not in ("setup", "hold") or slack > 0:
                    print(f"FAIL {table}:{number}: not a failing setup or hold row")
                    return 1
                group = groups[(check, class_of(start, end))]
                group[0] += 1
                group[1] += slack
                group[2] = min(group[2], slack)
                group[3].add(unit_of(end))
        print(f"{table}")
        if not groups:
            print("  no failing endpoint")
        print(f"  {'check':6} {'class':42} {'endpoints':>9} {'TNS ps':>10} {'worst ps':>9}  capture units")
        totals = collections.defaultdict(lambda: [0, 0.0])
        for (check, name), (count, total, worst, units) in sorted(groups.items(), key=lambda item: item[1][1]):
            print(f"  {check:6} {name:42} {count:9d} {total:10.1f} {worst:9.1f}  {', '.join(sorted(units))}")
            totals[check][0] += count
            totals[check][1] += total
        for check, (count, total) in sorted(totals.items()):
            print(f"  {check:6} {'all':42} {count:9d} {total:10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
