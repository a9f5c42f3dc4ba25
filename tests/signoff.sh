#!/usr/bin/env bash
# Both levels to GDS, their whole sign-off runs and the project's own checks
# on the final layouts. Each step runs whatever an earlier one left.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source tests/steps.sh

final_sc=build/tracker_sc/final/tracker_sc.v
final_top=build/tracker_top/final/tracker_top.v

step layout make -j2 THREADS="$threads" gds-sc views-sc gds-top
step signoff-sc make signoff-sc THREADS="$threads"
step signoff-top make signoff-top SIGNOFF_THREADS=4
step utilization make check-utilization LEVEL_STAGE=final
step slvt make check-slvt LEVEL_STAGE=final
step clock make check-clock LEVEL_STAGE=final
step flat-timing make check-flat-timing LEVEL_STAGE=final
step scan-shift-sc make scan-shift-sc SCAN_NETLIST="$final_sc"
step scan-shift-top make scan-shift-top SCAN_NETLIST="$final_sc" TOP_SCAN_NETLIST="$final_top"
step xprop-netlist make check-xprop XPROP_NETLIST="$final_top $final_sc"

finish signoff
