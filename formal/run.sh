#!/usr/bin/env bash
# Fill generation proof

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=${1:-build/formal}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Check the tools
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool not found"
    exit 1
  fi
done

# Run one task of a job and report its result in status
run_task() {
  local job=$1
  local task=$2
  local job_file=$3
  echo "formal: $job $task started at $(date -u +%H:%M:%S)"
  mkdir -p "$out/$job"
  # Run from the job's folder, because sby finds the sources from there
  (cd "$(dirname "$job_file")" && timeout 3600 sby -f -d "$out/$job/$task" "$(basename "$job_file")" "$task") > "$out/$job/$task.log" 2>&1
  code=$?
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$job/$task.log" | tail -n 1)
  if [ "$code" = 124 ]; then
    status=TIMEOUT
  fi
  status=${status:-ERROR}
  echo "formal: $job $task $status, log $out/$job/$task.log"
}

# Prove the request tokens, then the generations
run_task rtl start "$here/fill_generation.sby"
start_status=$status
run_task rtl generation "$here/fill_generation.sby"
generation_status=$status

# Copy the RTL and let a header take effect while its slot is busy
rm -rf "$out/bad"
mkdir -p "$out/bad/formal"
cp -r "$root/rtl" "$out/bad/rtl"
sed -i 's/^\( *assign take_effect = .*\) & ~slot_busy_selected;/\1;/' "$out/bad/rtl/cvd_fill.sv"
if cmp -s "$root/rtl/cvd_fill.sv" "$out/bad/rtl/cvd_fill.sv"; then
  echo "formal: the busy check was not found in cvd_fill.sv"
  exit 1
fi
cp "$here/fill_generation.sby" "$here/fill_generation_check.sv" "$here/gate_enable.tcl" "$out/bad/formal/"

# Expect a counterexample from the bad copy
run_task bad bmc "$out/bad/formal/fill_generation.sby"
bad_status=$status

echo "formal: start $start_status, generation $generation_status, bad copy $bad_status (FAIL expected)"
if [ "$start_status" = PASS ] && [ "$generation_status" = PASS ] && [ "$bad_status" = FAIL ]; then
  echo "formal: PASS"
  exit 0
fi
echo "formal: FAIL"
exit 1
