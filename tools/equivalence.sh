#!/usr/bin/env bash
# Equivalence of a netlist against the RTL, with scan held off.
# Usage: equivalence.sh DESIGN NETLIST STAGES_DIR WORK_DIR; LIBERTY, RTL_FILES, INCLUDE_DIRS and THREADS come from make.
set -euo pipefail
design=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"
for lib in $LIBERTY; do
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/$(basename "${lib%.gz}")" ;;
    *) cp "$lib" "$work/in/" ;;
  esac
done

includes=()
for dir in $INCLUDE_DIRS; do
  includes+=(-I "$dir")
done
libs=()
for lib in "$work"/in/*.lib; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$design" "${libs[@]}" "${includes[@]}" -o "$work/in/ref.v" \
  --findings "$work/findings.txt" $RTL_FILES

liblist=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$liblist]
mode: replace
golden_x: free
coarse_cells: true
clock: [${EQ_CLOCKS:-'clk'}]
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status" > result.txt
exit $status
