#!/usr/bin/env python3
"""Layout measurements against the specification's targets, in the router."""

import argparse
import glob
import os
import re
import subprocess
import sys

SLVT_SHARE_PCT = 32.0
INSERTION_PS = 300.0
SKEW_PS = 40.0
GCELL_USE_PCT = 95.0
STAGE_EDGE_UM = 20.0


def pick_checkpoint(flow):
    """The final database after the ECO, else the routed one, else the latest checkpoint, by its DEF."""
    finals = [os.path.join(flow, name) for name in ("10_eco.odb", "8_route.odb")]
    checkpoints = sorted(glob.glob(os.path.join(flow, "[0-9]_*.odb")))
    present = [path for path in finals if os.path.isfile(path)]
    if present:
        chosen = present[0]
    elif checkpoints:
        chosen = checkpoints[-1]
    else:
        return None, None
    return chosen, os.path.splitext(chosen)[0] + ".def"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", help="flow results folder")
    parser.add_argument("--def", dest="layout", help="measure this DEF instead of the flow's checkpoint")
    parser.add_argument("--out", default="build/own-checks/measure", help="work folder")
    parser.add_argument("--route-script", default="flow/route.tcl", help="routing stage, for the router's settings")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints, with its core period")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router, less the script")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the router's run")
    parser.add_argument("--pin-depth", type=float, default=10.0,
                        help="um from the north and south edges in which the gcells in front of the pins are read")
    args = parser.parse_args()

    # Pick the layout, and read the checkpoint's DEF
    if args.layout:
        checkpoint, layout = args.layout, args.layout
    else:
        checkpoint, layout = pick_checkpoint(args.flow)
    if layout is None or not os.path.isfile(layout):
        print(f"FAIL measure: no checkpoint DEF in {args.flow} ({layout or 'no .odb'})")
        return 1
    print(f"measure: checkpoint {checkpoint}, reading {layout}", flush=True)

    # Run the measurements
    os.makedirs(args.out, exist_ok=True)
    log = os.path.join(args.out, "measure.log")
    environment = dict(os.environ, MEASURE_DEF=layout, MEASURE_OUT=args.out, MEASURE_EDGE_UM=str(STAGE_EDGE_UM),
                       MEASURE_ROUTE_SCRIPT=args.route_script, MEASURE_SDC=args.sdc,
                       MEASURE_PIN_DEPTH_UM=str(args.pin_depth))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "measure_layout.tcl")
    command = args.router.split() + [script]
    print(f"measure: running the router, log in {log}", flush=True)
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL measure: the router gave no result after {args.timeout} s")
        return 1
    lines = open(log).read().splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"^measure: (\w+)\s*(.*)$", line)
        if match:
            figures[match.group(1)] = match.group(2).split()
    if status != 0 or "done" not in figures:
        errors = [line for line in lines if re.match(r"^(Error|\[ERROR)", line)][:3] or lines[-3:]
        print(f"FAIL measure: the router exited with {status}: " + " | ".join(errors))
        return 1

    for line in lines:
        if re.match(r"^measure: (parasitics|router setting|detailed wires)", line):
            print(line)

    failures = 0

    def judge(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        failures += not passed

    def number(key, index=0):
        return float(figures[key][index])

    try:
        # Report utilization
        judge("utilization", True, f"{number('utilization_pct'):.1f}% of the core (report only), "
                                   f"{number('design_area_um2'):.0f} um2")

        # SLVT share of the standard cells
        share = 100.0 * number("slvt_cells") / number("logic_cells")
        judge("slvt share", share <= SLVT_SHARE_PCT,
              f"{share:.1f}% ({number('slvt_cells'):.0f} of {number('logic_cells'):.0f} cells), at most {SLVT_SHARE_PCT:.0f}%")

        # Clock tree at SS
        sinks = int(number("clk_sinks"))
        if number("clock_tree_roots") == 0:
            judge("clk insertion delay", False, f"no clock tree in {checkpoint}: clk drives its {sinks} sinks directly")
            judge("clk skew", False, f"no clock tree in {checkpoint}")
        else:
            latest, earliest, skew = number("clk_insertion_max_ps"), number("clk_insertion_min_ps"), number("clk_skew_ps")
            judge("clk insertion delay", latest <= INSERTION_PS,
                  f"{earliest:.1f} to {latest:.1f} ps over {sinks} sinks at SS, at most {INSERTION_PS:.0f} ps")
            judge("clk skew", skew <= SKEW_PS, f"{skew:.1f} ps at SS, at most {SKEW_PS:.0f} ps")

        # Global routing, over the design and where the pass-through crosses the crossbars
        judge("global routing overflow",
              number("router_overflow_gcell_edges") == 0 and number("router_overflow_tracks") == 0,
              f"{number('router_overflow_gcell_edges'):.0f} gcell edges, {number('router_overflow_tracks'):.0f} tracks "
              f"over the adjusted capacity in the router's report")
        region = " ".join(figures["crossing_region_um"])
        gcells = number("crossing_gcells")
        for line in lines:
            if line.startswith("measure: layer_use "):
                print(f"measure: crossing region, {line[len('measure: layer_use '):]}")
        judge("crossing region", gcells > 0, f"{gcells:.0f} gcells in x0 y0 x1 y1 = {region} um")
        judge("crossing overflow", number("crossing_overflow_gcells") == 0 and gcells > 0,
              f"{number('crossing_overflow_gcells'):.0f} gcell layers over capacity")
        peak = " ".join(figures["crossing_peak_use_pct"][1:])
        judge("crossing gcell use", number("crossing_over_95_gcells") == 0 and gcells > 0,
              f"{number('crossing_over_95_gcells'):.0f} gcells over {GCELL_USE_PCT:.0f}% in the congestion map, "
              f"peak {number('crossing_peak_use_pct'):.1f}% {peak}")

        # In front of the north and south pins (report only: the specification sets no limit there)
        for edge in ("north", "south"):
            key = f"edge_use_{edge}"
            judge(f"{edge} pin edge", number(key, 2) > 0,
                  f"peak {number(key):.1f}% {' '.join(figures[key][8:])}, {number(key, 1):.0f} of "
                  f"{number(key, 2):.0f} gcells over {GCELL_USE_PCT:.0f}% within {args.pin_depth:g} um of the edge "
                  f"over the pins at x {figures[key][4]} to {figures[key][6]} um, memories left out (report only)")
    except (KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL measure: unreadable figure in {log}: {error!r}")
        return 1

    print(f"measure: {'FAIL' if failures else 'PASS'}, {failures} failed items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
