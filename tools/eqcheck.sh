#!/usr/bin/env bash
# Equivalence check of a netlist against the RTL with eqcheck

set -euo pipefail

usage="usage: tools/eqcheck.sh -netlist N -stages DIR -work DIR -lanes N -sources \"FILES\""
while [ $# -gt 0 ]; do
    case "$1" in
        -netlist) netlist=$2 ;;
        -stages) stages=$2 ;;
        -work) work=$2 ;;
        -lanes) lanes=$2 ;;
        -sources) sources=$2 ;;
        *) echo "$usage" >&2; exit 4 ;;
    esac
    shift 2
done
for name in netlist stages work lanes sources; do
    [ -n "${!name:-}" ] || { echo "$usage" >&2; exit 4; }
done
top=mattock_cvd
eqcheck=${EQCHECK:-eqcheck}
gatesyn=${GATESYN:-gatesyn}
budget_s=${EQCHECK_BUDGET_S:-3600}
threads=${EQCHECK_THREADS:-4}

# Collect the SS libraries that the netlist may use, macros last
platform=$(realpath "$FLOW_HOME/platforms/asap7")
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macros=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")

# Work in the real folder, with every input one folder below it, because eqcheck refuses links there
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
sources_real=()
for file in $sources; do sources_real+=("$(realpath "$file")"); done

# Write the reference without the scan outputs, which the RTL ties low and the layout stitches
echo "eqcheck: reference of $top at LANES = $lanes"
lib_flags=()
for lib in "${libs[@]}" "${macros[@]}"; do lib_flags+=(--lib "$lib"); done
"$gatesyn" ref --top "$top" -G "LANES=$lanes" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources_real[@]}"

# Copy the netlist with scan_out turned into an inner wire, and without taps, fillers and decaps, which have
# no function and no Liberty
echo "eqcheck: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
if not start:
    sys.exit(f'eqcheck: module {top} not found in {source}')
header_end = text.index(');', start.end())
header = text[start.end():header_end]
ports = [port.strip() for port in header.split(',')]
if 'scan_out' not in ports:
    sys.exit('eqcheck: the netlist has no port scan_out')
ports.remove('scan_out')
body_end = text.index('endmodule', header_end)
body, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text[header_end:body_end], count=1)
if count != 1:
    sys.exit('eqcheck: no declaration of scan_out in the netlist')
body, dropped = re.subn(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n', '', body, flags=re.M)
if dropped:
    print(f'eqcheck: left out {dropped} taps, fillers and decaps')
open(target, 'w').write(text[:start.end()] + ', '.join(ports) + body + text[body_end:])
EOF

cp -r "$(realpath "$stages")" "$work/in/stages"

# Read the findings: an x in the reference needs dont_care
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: the reference holds x (see in/ref.findings), so golden_x is dont_care"
fi

# Write the job
quoted_libs=$(printf "'%s', " "${libs[@]}" "${macros[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget_s
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run; only exit 0 is a proof
echo "eqcheck: running in $work (budget ${budget_s} s)"
set +e
(cd "$work" && "$eqcheck" --config job.yaml)
status=$?
set -e
case $status in
    0) echo "eqcheck: PASS, the netlist is equivalent to the RTL" ;;
    1) echo "eqcheck: FAIL, not equivalent (see $work/report.json)" ;;
    2) echo "eqcheck: FAIL, no answer within the budget" ;;
    *) echo "eqcheck: FAIL, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
