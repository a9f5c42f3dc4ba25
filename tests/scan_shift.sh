#!/usr/bin/env bash
# Scan shift of a netlist through every chain: scan_shift.sh NETLIST CHAINS WORK [FLOP]
# SIM holds the simulator's command line. With FLOP, the SI of that scan flop
# (counted from 1 in the netlist) is tied low in a copy, which must fail.
set -euo pipefail

netlist=$1
chains=$2
work=$3
broken=${4:-}
cells=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$work"

# Kit models are RVT only; the LVT cells have the same function.
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  cat "$model"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model"
done > "$work/cells.v"

if [ -n "$broken" ]; then
  awk -v flop="$broken" '/^ SDFH/ {count++} count == flop && /\.SI\(/ && !done {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1} {print}' \
    "$netlist" > "$work/netlist.v"
  cmp -s "$netlist" "$work/netlist.v" && { echo "scan flop $broken not found"; exit 1; }
else
  cp "$netlist" "$work/netlist.v"
fi

lengths=$(awk '$1 == "chain" {printf " +length%d=%d", $2, $3}' "$chains")
[ -n "$lengths" ] || { echo "no chains in $chains"; exit 1; }

# shellcheck disable=SC2086
$SIM "$work/cells.v" rtl/models/fakeram7_128x64.sv "$work/netlist.v" tests/scan_shift_tb.sv \
  --top scan_shift_tb $lengths > "$work/shift.log" 2>&1 || true
grep -E '^(chain|scan shift)' "$work/shift.log" || true
tail -1 "$work/shift.log" | grep -qx 'SCAN PASS'
