#!/usr/bin/env bash
# Run one bench run with the memo write probe bound in, and print its figures

set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: tests/probe/run_memo_probe.sh PERIOD_NS PLUSARGS..."
  exit 2
fi
period=$1
shift
out=${PROBE_OUT:-build/probe}
rtl_folder=${PROBE_RTL:-rtl}
threads=${BENCH_THREADS:-4}
mkdir -p "$out"

# Take the RTL list from design.json, with rtl/ swapped for the chosen folder
mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)
' "$rtl_folder")
sources=("$out/cells.sv" tb/models/*.sv "${rtl[@]}" tb/mattock_cvd_tb.sv tb/*.svh
         tests/probe/memo_write_probe.sv)

# Model the kit clock gate cell, as the bench script does
cat > "$out/cells.new" <<'CELLS'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
CELLS
cmp -s "$out/cells.new" "$out/cells.sv" || mv "$out/cells.new" "$out/cells.sv"
rm -f "$out/cells.new"

# Build again only when a source is newer than the binary
binary="$out/obj/bench"
stale=0
if [ ! -x "$binary" ]; then
  stale=1
else
  for file in "${sources[@]}"; do
    if [ "$file" -nt "$binary" ]; then
      stale=1
    fi
  done
fi
if [ "$stale" = 1 ]; then
  echo "building the bench with the probe in $out from the RTL in $rtl_folder"
  start=$(date +%s)
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top-module mattock_cvd_tb -Itb -j "$threads" --Mdir "$out/obj" -o bench \
    "$out/cells.sv" tb/models/*.sv "${rtl[@]}" tb/mattock_cvd_tb.sv tests/probe/memo_write_probe.sv \
    > "$out/build.log" 2>&1 || {
    grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
    echo "probe build failed, see $out/build.log"
    exit 1
  }
  echo "built in $(( $(date +%s) - start )) s"
fi

# Run the bench
name=$(echo "$* period_ns=$period" | sed 's/+//g; s/ /,/g')
log="$out/run.$name.log"
history="$out/history.$name.txt"
echo "running $* +period_ns=$period"
"$binary" "$@" +period_ns="$period" +probe_history="$history" > "$log" 2>&1 || true
verdict=$(grep -v -E '^(FIGURE |PROBE |- )' "$log" | grep -v '^\s*$' | tail -1)
echo "bench: $verdict, log $log"

# Split the history at the bench's phase notes and print the table
python3 - "$log" "$history" <<'TABLE'
import re
import sys

log_name, history_name = sys.argv[1:3]
totals = {}
notes = []
for line in open(log_name):
    if line.startswith("PROBE "):
        key, value = line.split()[1:3]
        totals[key] = value
    found = re.match(r"\[([0-9.]+) ns\] (.*)", line)
    if found:
        notes.append((float(found.group(1)), found.group(2)))

if "walk_check" not in totals:
    print("the probe printed nothing, so the run did not finish")
    sys.exit(1)

# Span each phase from its first note to its last
spans = {}
for time, text in notes:
    found = re.match(r"phase (\d+):", text)
    if found:
        number = int(found.group(1))
        first, last = spans.get(number, (time, time))
        spans[number] = (min(first, time), max(last, time))


def segment(time):
    for number, (first, last) in sorted(spans.items()):
        if first <= time <= last:
            return "phase %d" % number
    for number, (first, last) in sorted(spans.items()):
        if time < first:
            return "before phase %d" % number
    return "after phase %d" % max(spans) if spans else "whole run"


columns = ["walks", "pairs", "requests", "misses", "offered", "taken", "dropped_same_cycle", "dropped_busy",
           "landed", "refused"]
rows = {}
previous = [0] * len(columns)
with open(history_name) as history:
    next(history)
    for line in history:
        fields = line.split()
        time = float(fields[0])
        values = [int(field) for field in fields[1:]]
        name = segment(time)
        row = rows.setdefault(name, [0] * len(columns))
        for index, value in enumerate(values):
            row[index] += value - previous[index]
        previous = values
rows["whole run"] = previous

order = []
for number in sorted(spans):
    order += ["before phase %d" % number, "phase %d" % number]
if spans:
    order.append("after phase %d" % max(spans))
order.append("whole run")
layout = "%-16s %7s %7s %7s %9s %8s %8s %8s %8s"
print(layout % ("part", "misses", "walks", "pairs", "walks per", "writes", "dropped,", "dropped,", "landed"))
print(layout % ("", "", "", "", "pair", "offered", "same", "busy", ""))
for name in order:
    if name not in rows:
        continue
    row = dict(zip(columns, rows[name]))
    ratio = "%.3f" % (row["walks"] / row["pairs"]) if row["pairs"] else "--"
    print(layout % (name, row["misses"], row["walks"], row["pairs"], ratio, row["offered"],
                    row["dropped_same_cycle"], row["dropped_busy"], row["landed"]))

repeats = ["repeat_walks_valid", "repeat_walks_in_flight", "repeat_walks_same_cycle_drop", "repeat_walks_busy_drop",
           "repeat_walks_unbuilt"]
print("repeat walks of a pair by the state of the wanted vertex: " +
      ", ".join("%s %s" % (key[len("repeat_walks_"):], totals[key]) for key in repeats))
print("walk starts %s, walk_active rises %s, WALK_COUNT %s at the end, %s bench reads of it, "
      "%s of %s cycles against the starts disagree: %s" % (
          totals["walks_started"], totals["walk_active_rises"], totals["walk_count_register"],
          totals["walk_count_reads"], totals["walk_count_mismatches"], totals["walk_count_cycles_checked"],
          totals["walk_check"]))
print("writes taken %s = landed %s + refused %s + waiting %s: %s" % (
    totals["writes_taken"], totals["landed"], totals["refused"], totals["waiting_at_end"], totals["write_check"]))
print("landed on a valid entry %s, busy drops in cycles with several writes to the bank %s" % (
    totals["landed_on_valid"], totals["dropped_busy_shared"]))
if totals["walk_check"] != "agree" or totals["write_check"] != "agree":
    sys.exit(1)
TABLE
[ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
