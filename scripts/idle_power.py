#!/usr/bin/env python3
"""Idle power of the final layout at TT.

Idle is the block with both resets released and all 16 cluster slots filled from the base set of
tests/cases, then clk at the grade's period and cfg_clk at 4 ns running with no hit, no fill beat and no
register access, hit, fill, register and pass-through inputs held constant with every valid low, tri_ready
high, and scan_en and scan_mode low. The window is 2,000 clk cycles. It starts 100 clk cycles after the last
fill beat has been taken and the STATUS read that shows every slot valid has been acknowledged, and only the
window is written to the activity file.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOP = "mattock_cvd"
TESTBENCH = "tests/idle/idle_tb.sv"
SCOPE = "idle_tb/dut"
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ["fakeram_256x64", "fakeram_256x128"]
FILLER_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
COLUMNS = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

POWER_TCL = r"""# Idle power at TT
foreach library $::env(IDLE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(IDLE_NETLIST)
link_design $::env(IDLE_TOP)
puts "idle_power: linked [llength [sta::network_leaf_instances]] leaf instances"
read_spef $::env(IDLE_SPEF)
puts "idle_power: parasitics read"

# Remove the clocks, which the activity reader needs, once the activity is read, because the power tool
# gives a clock pin the clock's rate in place of the activity read in, and the annotation check below must
# see the activity file alone
create_clock -name clk -period $::env(IDLE_PERIOD) [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
delete_clock [all_clocks]
puts "idle_power: activity read"
report_power -digits 6

# Write the instance table and count the pins that the activity did not reach
set table [open $::env(IDLE_TABLE) w]
set left [open $::env(IDLE_UNANNOTATED) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missing 0
set blank [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr blank $cell
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      incr missing
      puts $left [get_full_name $pin]
    }
  }
}
close $table
close $left
dict for {cell count} $blank {
  puts "idle_power: no Liberty $cell $count"
}
puts "idle_power: pins $pins unannotated $missing"
puts "idle_power: done"
"""


def fail(item, detail):
    print(f"FAIL idle power {item}: {detail}", flush=True)
    return 1


def simulate(args, vcd):
    """Run reset, fill and the idle window, and return the window's (start, end) in ps or None."""
    try:
        models = [line.strip() for line in open(args.cells) if line.strip()]
    except OSError as error:
        fail("simulation", f"cell models: {error}")
        return None
    files = os.path.join(args.out, "idle.f")
    with open(files, "w") as out:
        out.write("\n".join(models + [os.path.abspath(args.netlist), os.path.abspath(TESTBENCH)]) + "\n")
    log = os.path.join(args.out, "idle_sim.log")
    command = shlex.split(args.sim) + ["--top", "idle_tb", "--files", files, "--log", log, "--netlist",
                                       "--timeout", str(args.timeout), f"+period_ps={args.period_ps}",
                                       f"+vcd={vcd}", f"+cases={os.path.abspath(args.cases)}"]
    print(f"idle power: simulating {args.netlist} at {args.period_ps} ps, log in {log}", flush=True)
    try:
        status = subprocess.run(command, timeout=args.timeout + 60).returncode
        lines = open(log).read().splitlines()
    except subprocess.TimeoutExpired:
        fail("simulation", f"no result after {args.timeout} s")
        return None
    except OSError as error:
        fail("simulation", str(error))
        return None
    window = None
    for line in lines:
        if line.startswith("idle:") or line.startswith("FAIL"):
            print(f"  {line}")
        match = re.match(r"^IDLE WINDOW (\d+) ps to (\d+) ps", line)
        if match:
            window = (int(match.group(1)), int(match.group(2)))
    if status != 0 or "IDLE PASS" not in " ".join(lines) or window is None:
        fail("simulation", f"the simulation exited with {status}: " + " | ".join(lines[-3:]))
        return None
    return window


def activity_span(path):
    """Return the first and last time stamps of a value change dump in ps."""
    first = last = None
    body = False
    header = ""
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("#"):
                last = int(line[1:])
                first = last if first is None else first
            elif not body:
                header += line if len(header) < 4096 else ""
                body = line.startswith("$enddefinitions")
    unit = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", header)
    if not body or first is None or not unit:
        raise ValueError(f"{path} has no definitions, no time scale or no time stamp")
    scale = int(unit.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[unit.group(2)]
    return round(first * scale), round(last * scale)


def run_power(args, vcd, table, unannotated):
    """Run the power tool and return (instances, pins, unannotated pins, report total in W) or None."""
    script = os.path.join(args.out, "idle_power.tcl")
    with open(script, "w") as out:
        out.write(POWER_TCL)
    libraries = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            pattern = rf"asap7sc7p5t_{group}_{flavor}_TT_nldm_\d+\.lib(\.gz)?"
            found = sorted(name for name in os.listdir(KIT) if re.fullmatch(pattern, name))
            if len(found) != 1:
                fail("libraries", f"{len(found)} TT Liberty files of {group} {flavor} in {KIT}")
                return None
            libraries.append(os.path.join(KIT, found[0]))

    # Copy the SRAM Liberty with the read arc made combinational, because the power tool drops the activity
    # read in on a macro output that a clock edge drives, and with it the activity of every load of the data
    for macro in MACROS:
        text = open(os.path.join(KIT, f"{macro}.lib")).read()
        if text.count("timing_type : rising_edge;") != 1:
            fail("libraries", f"{macro}.lib has no single rising_edge read arc")
            return None
        libraries.append(os.path.join(args.out, f"{macro}.lib"))
        with open(libraries[-1], "w") as out:
            out.write(text.replace("timing_type : rising_edge;", "timing_type : combinational;"))

    environment = dict(os.environ, IDLE_LIBERTY=" ".join(libraries), IDLE_NETLIST=os.path.abspath(args.netlist),
                       IDLE_TOP=TOP, IDLE_PERIOD=str(args.period_ps), IDLE_SPEF=os.path.abspath(args.spef),
                       IDLE_SCOPE=SCOPE, IDLE_VCD=os.path.abspath(vcd), IDLE_TABLE=os.path.abspath(table),
                       IDLE_UNANNOTATED=os.path.abspath(unannotated))
    log = os.path.join(args.out, "idle_power.log")
    command = shlex.split(args.sta) + ["-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script]
    print(f"idle power: power at TT with {len(libraries)} Liberty files, log in {log}", flush=True)
    lines = []
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("idle_power:") or line.startswith("Error"):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    errors = [line for line in lines if line.startswith("Error")]
    if status != 0 or errors or "idle_power: done" not in lines:
        fail("power run", f"the power tool exited with {status}: " + " | ".join(errors[:2] or lines[-3:]))
        return None
    blank = dict(line.split()[-2:] for line in lines if line.startswith("idle_power: no Liberty "))
    other = sorted(cell for cell in blank if not FILLER_CELL.match(cell))
    if other:
        fail("power run", f"cells without Liberty: {' '.join(other[:5])}")
        return None
    print(f"idle power: {sum(int(count) for count in blank.values())} filler and tap cells without Liberty "
          "are left out of the table")
    linked = [int(line.split()[2]) for line in lines if re.match(r"^idle_power: linked \d+ leaf", line)]
    counts = [re.match(r"^idle_power: pins (\d+) unannotated (\d+)$", line) for line in lines]
    counts = [match for match in counts if match]
    totals = [line.split() for line in lines if line.startswith("Total ")]
    if len(linked) != 1 or len(counts) != 1 or len(totals) != 1 or len(totals[0]) < 5:
        fail("power run", "no instance count, pin count or Total line in the power log")
        return None
    return (linked[0] - sum(int(count) for count in blank.values()), int(counts[0].group(1)),
            int(counts[0].group(2)), float(totals[0][4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--period-ps", type=int, required=True, help="core clock period")
    parser.add_argument("--sim", help="simulator hook command")
    parser.add_argument("--cells", help="file list of the cell models")
    parser.add_argument("--activity", help="activity of the window, in place of a simulation")
    parser.add_argument("--cases", default="tests/cases", help="fill stream folder")
    parser.add_argument("--sta", default="sta", help="power tool command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=1.0, help="largest share of unannotated pins in percent")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.time()
    print("idle power: " + " ".join(__doc__.split("\n\n", 1)[1].split()), flush=True)
    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist, args.spef, TESTBENCH] + ([args.activity] if args.activity else [args.cells]):
        if not path or not os.path.isfile(path):
            return fail("inputs", f"{path} is missing")
    if not args.activity and not args.sim:
        return fail("inputs", "no simulator hook and no activity file")

    # Simulate the window, or take the activity given
    window = None
    vcd = args.activity
    if not vcd:
        vcd = os.path.join(args.out, "idle_window.vcd")
        window = simulate(args, vcd)
        if window is None:
            return 1
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        return fail("activity", f"{vcd} is missing or empty")

    # Check the window
    try:
        start, end = activity_span(vcd)
    except (OSError, ValueError) as error:
        return fail("activity", str(error))
    print(f"idle power: activity {vcd} from {start} to {end} ps ({(end - start) / args.period_ps:g} cycles)")
    if end <= start or (window and (start, end) != window):
        return fail("activity", f"the file spans {start} to {end} ps, the window is {window}")

    # Run the power tool
    table = os.path.join(args.out, "idle_instances.tsv")
    unannotated = os.path.join(args.out, "idle_unannotated.txt")
    result = run_power(args, vcd, table, unannotated)
    if result is None:
        return 1
    instances, pins, missing, report_total = result

    # Read the table back
    sums = {"standard cells": [0.0] * 4, "macros": [0.0] * 4}
    rows = 0
    try:
        with open(table) as text:
            if text.readline().rstrip("\n") != COLUMNS:
                return fail("table", f"{table} does not begin with the column line")
            for number, line in enumerate(text, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    return fail("table", f"line {number} of {table} is unparsed: {line.strip()[:80]}")
                values = [float(field) for field in fields[2:]]
                group = "macros" if fields[1].startswith("fakeram") else "standard cells"
                sums[group] = [a + b for a, b in zip(sums[group], values)]
                rows += 1
    except (OSError, ValueError) as error:
        return fail("table", str(error))
    total = sums["standard cells"][3] + sums["macros"][3]
    print(f"idle power: {rows} instances in {table}")
    for group, (internal, switching, leakage, power) in sums.items():
        print(f"idle power: {group}: internal {internal * 1e3:.4f} mW, switching {switching * 1e3:.4f} mW, "
              f"leakage {leakage * 1e3:.4f} mW, total {power * 1e3:.4f} mW")
    print(f"idle power: total {total * 1e3:.4f} mW, the power report's {report_total * 1e3:.4f} mW")

    # Judge the totals and the annotation
    failures = 0
    if rows != instances:
        failures += fail("table", f"{rows} rows for {instances} instances with Liberty")
    if total <= 0.0 or rows == 0:
        failures += fail("total", f"{total} W over {rows} instances")
    elif abs(total - report_total) > 0.001 * report_total:
        failures += fail("total", f"the table sums to {total} W, the report gives {report_total} W")
    share = 100.0 * missing / pins if pins else 100.0
    verdict = "PASS" if pins and share <= args.limit else "FAIL"
    print(f"{verdict} idle power annotation: {pins - missing} of {pins} pins annotated, {missing} "
          f"({share:.2f}%) not, limit {args.limit:g}%, list in {unannotated}")
    failures += verdict != "PASS"
    print(f"idle power: {'FAIL' if failures else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
