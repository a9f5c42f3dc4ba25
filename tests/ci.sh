#!/usr/bin/env bash
# Checks run on every landing: sign-off's function groups at both levels and
# the bench of release 1.1's patched top, the power-up and four-state reset
# runs, the partition's flow through placement with its equivalence check,
# floorplan check and scan shift, and the early constraint checks of both
# levels of release 1.0, of the speed grade and of the base. Three lanes of
# independent steps run side by side.
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
source tests/steps.sh

# Sign-off's verdict must not be FAIL; OPEN and PARTIAL leave listed items open.
signoff_step() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" --out "$out" -j "$jobs" "$@"
}

# Sign-off's function groups
function_steps() {
  step function-sc signoff_step signoff/tracker_sc.toml build/signoff/ci_sc --only lock,design,bench,coverage,mutants
  step function-top signoff_step signoff/tracker_top.toml build/signoff/ci_top --only lock,design,bench,coverage,mutants
  step function-patched signoff_step signoff/tracker_top_spare.toml build/signoff/ci_patched --only lock,design,bench
}

# Release 1.0's flow and early checks, then the base's, which read release
# 1.0's globally placed partition and release 1.1's patched synthesis
flow_steps() {
  step powerup make powerup
  step xprop make check-xprop
  step flow-sc make ci-flow
  step floorplan-sc make check-floorplan-sc
  step scan-shift-sc make scan-shift-sc
  step early-sc make early-sc
  step early-top make early-top
  step spare-faults make spare-faults-check
  step spare-early-sc make spare-early-sc
  step spare-early-top make spare-early-top
}

# The speed grade: its generated constraints and faults, and the
# early constraint checks of both of its levels
fast_steps() {
  step fast-constraints make fast-constraints-check
  step fast-faults make fast-faults-check
  step fast-early-sc make fast-early-sc
  step fast-early-top make fast-early-top
}

# The patched sources are read by two lanes, so they are made first
step eco-src make eco-src
lane function function_steps
lane flow flow_steps
lane fast fast_steps
wait_lanes

finish ci
