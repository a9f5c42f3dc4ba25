#!/usr/bin/env bash
# Scan shift of a netlist through every chain: scan_shift.sh NETLIST CHAINS WORK [FLOP]
# SIM holds the simulator's command line. With FLOP, the SI of that scan flop
# (counted from 1 in the netlist) is tied low in a copy, which must fail.
# BENCH names another bench in tests/ and MODELS its macro models. For the
# top, PARTITION_NETLIST and PARTITION_CHAINS add the partition in PARTITIONS
# slots, where slot s holds chains sN to sN+N-1 for the N chains of its list.
set -euo pipefail

netlist=$1
chains=$2
work=$3
broken=${4:-}
cells=$PLATFORM_DIR/verilog/stdcell
mkdir -p "$work"

# Kit models are RVT only; the LVT and SLVT cells have the same function.
for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
  cat "$model"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model"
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

partition_files=
if [ -n "${PARTITION_NETLIST:-}" ]; then
  per_slot=$(awk '$1 == "chain"' "$PARTITION_CHAINS" | wc -l)
  [ "$per_slot" -gt 0 ] || { echo "no chains in $PARTITION_CHAINS"; exit 1; }
  for slot in $(seq 0 $((PARTITIONS - 1))); do
    lengths+=$(awk -v base=$((slot * per_slot)) '$1 == "chain" {printf " +length%d=%d", base + $2, $3}' "$PARTITION_CHAINS")
  done
  partition_files=$PARTITION_NETLIST
fi

bench=${BENCH:-scan_shift_tb}
models=${MODELS:-rtl/models/fakeram7_128x64.sv}

# The simulator may print warnings after the bench's last line, so the
# result is its exit status and the bench's verdict.
status=0
# shellcheck disable=SC2086
$SIM "$work/cells.v" $models $partition_files "$work/netlist.v" tests/$bench.sv \
  --top $bench $lengths > "$work/shift.log" 2>&1 || status=$?
grep -E '^(chain|scan shift)' "$work/shift.log" || true
[ "$status" -eq 0 ] && grep -qx 'SCAN PASS' "$work/shift.log"
