#!/usr/bin/env bash
# Release 1.0's two levels, release 1.1's ECO and release 1.2's speed grade
# from the committed files to GDS, their whole sign-off runs and the
# project's own checks on the final layouts. Each step runs whatever an
# earlier one left.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source tests/steps.sh

final_sc=build/tracker_sc/final/tracker_sc.v
final_top=build/tracker_top/final/tracker_top.v
eco_top=build/eco/layout/tracker_top.v

# Release 1.0
step layout make -j2 THREADS="$threads" gds-sc views-sc gds-top
step release-1.0-bytes sha256sum --strict -c runs/release_1.0.sha256
step signoff-sc make signoff-sc THREADS="$threads"
step signoff-top make signoff-top SIGNOFF_THREADS=4
step utilization make check-utilization LEVEL_STAGE=final
step slvt make check-slvt LEVEL_STAGE=final
step clock make check-clock LEVEL_STAGE=final
step flat-timing make check-flat-timing LEVEL_STAGE=final
step scan-shift-sc make scan-shift-sc SCAN_NETLIST="$final_sc"
step scan-shift-top make scan-shift-top SCAN_NETLIST="$final_sc" TOP_SCAN_NETLIST="$final_top"
step xprop-netlist make check-xprop XPROP_NETLIST="$final_top $final_sc"

# Release 1.1: the ECO on release 1.0's final top
step eco make eco THREADS="$threads"
step signoff-eco make signoff-eco SIGNOFF_THREADS=4
step eco-own-checks make eco-checks
step eco-xprop-netlist make check-xprop XPROP_NETLIST="$eco_top $final_sc"

# Release 1.2: the 1.125 GHz speed grade, both levels built afresh
step fast-layout make fast THREADS="$threads"
step fast-bytes sha256sum --strict -c runs/fast9.sha256
step signoff-fast-sc make signoff-fast-sc THREADS="$threads"
step signoff-fast-top make signoff-fast-top SIGNOFF_THREADS=4
step fast-own-checks make fast-checks

finish signoff
