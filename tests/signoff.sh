#!/usr/bin/env bash
# Every current release's layouts from the committed files, their whole
# sign-off runs and the project's own checks on the final layouts
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source tests/steps.sh

# The 1.125 GHz speed grade, both levels built afresh
fast_layout_steps() {
  step fast-layout make fast THREADS="$threads"
  step fast-bytes sha256sum --strict -c runs/fast10.sha256
  mark fast-layouts
}

fast_top_steps() {
  wait_for fast-layouts
  step signoff-fast-top make signoff-fast-top SIGNOFF_THREADS=4
  step fast-own-checks make fast-checks
}

# The 1.0625 GHz base with spare cells, both levels built afresh
spare_layout_steps() {
  step spare-layout make spare THREADS="$threads"
  step spare-bytes sha256sum --strict -c runs/spare3.sha256
  mark spare-layouts
}

spare_top_steps() {
  wait_for spare-layouts
  step signoff-spare-top make signoff-spare-top SIGNOFF_THREADS=4
  step spare-own-checks make spare-checks
  step spare-check-faults make spare-check-faults
}

# Partitions, after both layouts, so that no more than two layout runs and
# two top sign-off runs share the machine
partition_steps() {
  wait_for fast-layouts
  step signoff-fast-sc make signoff-fast-sc THREADS=4
  wait_for spare-layouts
  step signoff-spare-sc make signoff-spare-sc THREADS=4
}

# The base's top reads release 1.1's patched sources from the main build
step eco-src make eco-src
lane fast fast_layout_steps
lane spare spare_layout_steps
lane fast-top fast_top_steps
lane spare-top spare_top_steps
lane partitions partition_steps
wait_lanes

finish signoff
