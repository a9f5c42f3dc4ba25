#!/usr/bin/env bash
# Every release's layouts from the committed files, their whole sign-off
# runs and the project's own checks on the final layouts
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# A whole sign-off run of a top used under 12 GB here, so three run at once
# at most (TOP_SLOTS)
top_slots=${TOP_SLOTS:-3}
source tests/steps.sh

final_sc=build/tracker_sc/final/tracker_sc.v
final_top=build/tracker_top/final/tracker_top.v
eco_top=build/eco/layout/tracker_top.v

# Release 1.0's two levels, then the ECO of release 1.1 on its top
layout_steps() {
  step layout make -j2 THREADS="$threads" gds-sc views-sc gds-top
  step release-1.0-bytes sha256sum --strict -c runs/release_1.0.sha256
  step eco make eco THREADS="$threads"
  step release-1.1-bytes sha256sum --strict -c runs/release_1.1.sha256
  mark layouts
}

# Release 1.0's sign-off runs and own checks
release_steps() {
  wait_for layouts
  step signoff-sc make signoff-sc THREADS=4
  step signoff-top with_slot "$top_slots" make signoff-top SIGNOFF_THREADS=4
  step utilization make check-utilization LEVEL_STAGE=final
  step slvt make check-slvt LEVEL_STAGE=final
  step clock make check-clock LEVEL_STAGE=final
  step flat-timing make check-flat-timing LEVEL_STAGE=final
  step scan-shift-sc make scan-shift-sc SCAN_NETLIST="$final_sc"
  step scan-shift-top make scan-shift-top SCAN_NETLIST="$final_sc" TOP_SCAN_NETLIST="$final_top"
  step xprop-netlist make check-xprop XPROP_NETLIST="$final_top $final_sc"
  mark release-checks
}

# Release 1.1's sign-off run and own checks
eco_steps() {
  wait_for layouts
  step signoff-eco with_slot "$top_slots" make signoff-eco SIGNOFF_THREADS=4
  # Its checks write the partition's check logs that release 1.0's write
  wait_for release-checks
  step eco-own-checks make eco-checks
  step eco-xprop-netlist make check-xprop XPROP_NETLIST="$eco_top $final_sc"
}

# Release 1.2: the 1.125 GHz speed grade, both levels built afresh
fast_steps() {
  step fast-layout make fast THREADS="$threads"
  step fast-bytes sha256sum --strict -c runs/fast9.sha256
  step signoff-fast-sc make signoff-fast-sc THREADS=4
  step signoff-fast-top with_slot "$top_slots" make signoff-fast-top SIGNOFF_THREADS=4
  step fast-own-checks make fast-checks
}

# Release 1.3: the ECO-ready base with spare cells, both levels built afresh
spare_steps() {
  step spare-layout make spare THREADS="$threads"
  step spare-bytes sha256sum --strict -c runs/spare.sha256
  step signoff-spare-sc make signoff-spare-sc THREADS=4
  step signoff-spare-top with_slot "$top_slots" make signoff-spare-top SIGNOFF_THREADS=4
  step spare-own-checks make spare-checks
  step spare-check-faults make spare-check-faults
}

# The patched sources are shared by releases 1.1 and 1.3, so they are
# made once before the lanes start. Release 1.0's and 1.1's sign-off runs
# wait for their layouts, which the first lane builds.
step eco-src make eco-src
lane layouts layout_steps
lane release release_steps
lane eco eco_steps
lane fast fast_steps
lane spare spare_steps
wait_lanes

finish signoff
