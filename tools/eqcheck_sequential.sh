#!/usr/bin/env bash
# Sequential equivalence of the fill generation mutant with eqcheck

set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/eqcheck-sequential}
budget_s=${EQCHECK_BUDGET_S:-1800}
unset_registers=${UNSET_REGISTERS:-}
# CANDIDATE=rtl synthesizes the RTL itself instead, as a control of the checker
candidate=${CANDIDATE:-mutant}
# LANES is the level's lane count, which make reads from its design description
lanes=${LANES:-2}
mkdir -p "$work"
work=$(realpath "$work")
platform=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7")
nldm=$platform/lib/NLDM

# Copy the RTL and hold bit 0 of slot 3's generation at 0, as the mutant does
echo "eqcheck-sequential: mutant copy of the RTL in $work/rtl_mutant"
rm -rf "$work/rtl_mutant" "$work/in"
cp -r rtl "$work/rtl_mutant"
python3 - "$work/rtl_mutant/cvd_fill.sv" <<'EOF'
import sys

path = sys.argv[1]
text = open(path).read()
edits = [
    ("    logic [3:0]  generation;\n", "    logic [3:0]  generation;\n    logic [3:0]  generation_seen;\n"),
    ("        generation <= generation + 4'd1;", "        generation <= generation_seen + 4'd1;"),
    ("    assign slot_gen[slot] = generation;",
     "    assign generation_seen = (slot == 3) ? {generation[3:1], 1'b0} : generation;\n"
     "    assign slot_gen[slot] = generation_seen;"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"eqcheck-sequential: '{old.strip()}' not found once in {path}")
    text = text.replace(old, new)
open(path, 'w').write(text)
EOF
[ $? -eq 0 ] || exit 4

# Write the reference of the RTL and synthesize the mutant
mkdir -p "$work/in"
files=$(python3 -c 'import json; print(" ".join(name[4:] for name in json.load(open("design.json"))["files"]))')
rtl_files=()
mutant_files=()
for name in $files; do
    rtl_files+=("$(realpath rtl/$name)")
    mutant_files+=("$work/rtl_mutant/$name")
done
libs=()
for lib in asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
           asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
           asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib fakeram_256x64.lib fakeram_256x128.lib; do
    libs+=("$nldm/$lib")
done
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
echo "eqcheck-sequential: reference of the RTL"
gatesyn ref --top mattock_cvd -G LANES=$lanes "${lib_flags[@]}" --ignore-assertions --findings "$work/in/rtl.findings" \
    -o "$work/in/rtl.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 4; }
if [ "$candidate" = rtl ]; then
    candidate_files=("${rtl_files[@]}")
else
    candidate_files=("${mutant_files[@]}")
fi
echo "eqcheck-sequential: netlist of the $candidate"
# The 1,000 MHz grade's functional constraints: its core period, then the shared file
cat constraints/grade_1000.sdc constraints/func.sdc > "$work/in/func.sdc"
gatesyn tools/synth.tcl -top mattock_cvd -lanes $lanes -sources "${candidate_files[*]}" -sdc "$work/in/func.sdc" \
    -netlist "$work/in/mutant.v" -reports "$work/synth/reports" -stages "$work/synth/stages" -vts LVT \
    -effort medium -threads 4 > "$work/synth.log" 2>&1 || { tail -5 "$work/synth.log"; exit 4; }

# Compare both after their resets, with registers free
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/rtl.v', 'in/rtl.v.boxes']
  - ['in/mutant.v', 'in/rtl.v.boxes']
verilog_design1_top: 'mattock_cvd'
verilog_design2_top: 'mattock_cvd'
liberty_files: [${quoted%, }]
mode: reset
registers: free
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
reset: {rst_n: 0, cfg_rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
crossings: best_effort
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $budget_s
threads: 4
EOF
if [ -n "$unset_registers" ]; then
    echo "unset_registers: $unset_registers" >> "$work/job.yaml"
fi
echo "eqcheck-sequential: comparing, budget $budget_s s"
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep -E 'Verdict' "$work/run.log" | tail -1
echo "eqcheck-sequential: exit $status"
exit $status
