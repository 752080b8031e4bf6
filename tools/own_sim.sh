#!/usr/bin/env bash
# Simulator hook for the project's own checks

set -euo pipefail

usage="usage: tools/own_sim.sh --top TOP --files LIST.f --log LOG [--netlist] [--seed N] [--timeout S] [+PLUSARG ...]"
seed=1
timeout_s=1200
netlist=
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top=$2; shift 2 ;;
        --files) files=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --timeout) timeout_s=$2; shift 2 ;;
        --netlist) netlist=1; shift ;;
        +*) plusargs+=("$1"); shift ;;
        *) echo "$usage" >&2; exit 4 ;;
    esac
done
for name in top files log; do
    [ -n "${!name:-}" ] || { echo "$usage" >&2; exit 4; }
done
[ -f "$files" ] || { echo "own_sim: file list $files is missing" >&2; exit 4; }

# Run four-state with four threads; a netlist runs from X without its specify blocks
read -r -a sim <<< "${SIM:-poppy sim}"
options=(--threads 4 --build-threads 4 --seed "$seed")
if [ -n "$netlist" ]; then
    options+=(-nospecify)
fi
echo "own_sim: ${sim[*]} -f $files --top $top ${options[*]} ${plusargs[*]}" > "$log"
status=0
timeout "$timeout_s" "${sim[@]}" -f "$files" --top "$top" "${options[@]}" "${plusargs[@]}" >> "$log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
    echo "own_sim: timed out after $timeout_s s" >> "$log"
fi
exit "$status"
