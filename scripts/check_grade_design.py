#!/usr/bin/env python3
# Grade design description check

import json
import sys

# Compare a grade's design description with the base one, apart from the core clock and the grade's constraints
base_path, grade_path, period_text, grade_sdc = sys.argv[1:5]
lanes = int(sys.argv[5]) if len(sys.argv) > 5 else 2
base = json.load(open(base_path))
grade = json.load(open(grade_path))
period = float(period_text)

# Put the grade's own values into a copy of the base
expected = json.loads(json.dumps(base))
for clock in expected["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = period
        clock["target_ns"] = period
expected["flow"]["sdc"] = [grade_sdc if name.startswith("constraints/grade_") else name
                           for name in expected["flow"]["sdc"]]
# A level of other than two lanes sets them by the CVD_LANES define
if lanes != 2:
    expected["defines"] = {"CVD_LANES": str(lanes)}

# Report every key that differs
differences = []


def compare(path, want, have):
    if isinstance(want, dict) and isinstance(have, dict):
        for key in sorted(set(want) | set(have)):
            compare(f"{path}.{key}", want.get(key), have.get(key))
    elif want != have:
        differences.append(f"{path}: {json.dumps(have)} in {grade_path}, {json.dumps(want)} expected")


compare("", expected, grade)
for line in differences:
    print(f"check_grade_design: {line}")
if differences:
    print(f"check_grade_design: {grade_path} differs from {base_path} beyond the core clock and the grade's constraints")
    sys.exit(1)
print(f"check_grade_design: {grade_path} equals {base_path} apart from clk at {period} ns, {grade_sdc} and {lanes} lanes")
