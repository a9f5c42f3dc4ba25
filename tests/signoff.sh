#!/usr/bin/env bash
# The current release's layouts from the committed files, their whole
# sign-off runs and the project's own checks on the final layouts
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source tests/steps.sh

# The 1.0625 GHz base with spare cells, both levels built afresh. The top's
# run reads the partition's run for its power and its levels check, so the
# partition is signed first. The base's top reads release 1.1's patched
# sources from the main build.
step eco-src make eco-src
step spare-layout make spare THREADS="$threads"
step spare-bytes sha256sum --strict -c runs/spare3.sha256
step signoff-spare-sc make signoff-spare-sc THREADS=8
step signoff-spare-top make signoff-spare-top SIGNOFF_THREADS=8
step spare-own-checks make spare-checks
step spare-check-faults make spare-check-faults

finish signoff
