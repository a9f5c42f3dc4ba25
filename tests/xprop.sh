#!/usr/bin/env bash
# Four-state reset check of the top: xprop.sh WORK FILE...
# SIM holds the simulator's command line. With KIT_CELLS set to the kit's
# cell models, the files are netlists and the models join them.
set -euo pipefail

work=$1
shift
mkdir -p "$work"
files=("$@")

# The kit models the RVT cells only, and the LVT and SLVT cells have the
# same function.
if [ -n "${KIT_CELLS:-}" ]; then
  for model in "$KIT_CELLS"/asap7sc7p5t_*.v "$KIT_CELLS"/empty.v; do
    cat "$model"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model"
  done > "$work/cells.v"
  files=("$work/cells.v" "${files[@]}")
fi

for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "check: xprop FAIL missing $file"; exit 1; }
done

# shellcheck disable=SC2086
$SIM "${files[@]}" tests/xprop_tb.sv --top xprop_tb > "$work/xprop.log" 2>&1 || true
grep -E '^(unknown|xprop):' "$work/xprop.log" || true
if grep -qx 'XPROP PASS' "$work/xprop.log"; then
  unknowns=0
  result=pass
else
  unknowns=$(grep -oP '\d+(?= unknown samples)' "$work/xprop.log" || echo "no result")
  result=FAIL
fi
echo "check: xprop $result $unknowns 0"
[ "$result" = pass ]
