#!/usr/bin/env bash
# One simulation run in Poppy
set -euo pipefail

: "${SIM_TOP:?}" "${SIM_FILES:?}" "${SIM_LOG:?}"

# Poppy simulates in four states by default. A netlist runs with its specify
# blocks off, from an unknown start.
options=(--top "$SIM_TOP" --seed "${SIM_SEED:-1}" --threads "${SIM_THREADS:-1}")
if [[ ${SIM_GATES:-0} == 1 ]]; then
  options+=(-nospecify)
fi
for define in ${SIM_DEFINES:-}; do
  options+=(-D "$define")
done
plusargs=()
for plusarg in ${SIM_PLUSARGS:-}; do
  plusargs+=("+$plusarg")
done

mkdir -p "$(dirname "$SIM_LOG")"
echo "simulate: $SIM_TOP, log in $SIM_LOG"
status=0
${SIM_CMD:-poppy sim} "${options[@]}" $SIM_FILES "${plusargs[@]}" >"$SIM_LOG" 2>&1 || status=$?
grep -E '^(scan_shift|reset_x):|ERROR|Error|FAIL' "$SIM_LOG" | head -60 || true
echo "simulate: $SIM_TOP exit $status"
exit $status
