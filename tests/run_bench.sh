#!/usr/bin/env bash
# Build the testbench once and run every bench run

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_folder=${1:-rtl}
out=${2:-build/bench}
threads=${BENCH_THREADS:-4}
period_ns=${BENCH_PERIOD_NS:-1}
mkdir -p "$out"

# Take the runs from design.json, which sign-off runs too
mapfile -t runs < <(python3 -c '
import json
for args in json.load(open("design.json"))["bench"]["plusargs"]:
    print(args)
')

# Take the RTL list from design.json where it exists, with rtl/ swapped for the chosen folder
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[3:] if name.startswith("rtl/") else name)
' "$rtl_folder")
else
  rtl=("$rtl_folder"/*.sv)
fi

# Model the kit clock gate cell, which the RTL instantiates
cat > "$out/cells.sv" <<'CELLS'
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

echo "building the bench in $out from ${#rtl[@]} RTL files in $rtl_folder"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module mattock_cvd_tb -Itb -j "$threads" --Mdir "$out/obj" -o bench \
  "$out/cells.sv" tb/models/*.sv "${rtl[@]}" tb/mattock_cvd_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "bench build failed, see $out/build.log"
  exit 1
}
echo "built in $(( $(date +%s) - start )) s"

failed=0
total=0
echo "running at a clk period of $period_ns ns"
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" $args +period_ns="$period_ns" > "$log" 2>&1 || true
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  total=$(python3 -c "print(round(${total} + ${seconds:-0}, 3))")
  printf '%-24s %-12s %6s s\n' "$name" "$verdict" "${seconds:-?}"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    grep -m 5 "^ERROR" "$log" | cut -c1-300 | sed 's/^/    /' || true
  fi
done
echo "${#runs[@]} runs, $failed failed, ${total} s of processor time"
[ "$failed" -eq 0 ]
