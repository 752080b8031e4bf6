#!/usr/bin/env bash
# Run the testbench on copies of the RTL built with the other lane counts

set -euo pipefail
cd "$(dirname "$0")/.."

# Find the default of LANES in the top
pattern='parameter[^;]*\bLANES *= *[0-9]+'
found=$(grep -c -E "$pattern" rtl/mattock_cvd.sv || true)
if [ "$found" != 1 ]; then
  echo "cannot find one default of LANES in rtl/mattock_cvd.sv"
  exit 1
fi
default=$(grep -o -E "$pattern" rtl/mattock_cvd.sv | grep -o -E '[0-9]+$')
echo "rtl/mattock_cvd.sv sets LANES = $default"

status=0
for lanes in 2 3 4; do
  if [ "$lanes" = "$default" ]; then
    continue
  fi
  copy=build/bench/lanes$lanes
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"

  # Change the default in the copy, since the bench takes the design as it stands
  sed -i -E "s/(parameter[^;]*\bLANES *= *)[0-9]+/\1$lanes/" "$copy/rtl/mattock_cvd.sv"

  echo "== LANES = $lanes"
  tests/run_bench.sh "$copy/rtl" "$copy" || status=1
done
exit $status
