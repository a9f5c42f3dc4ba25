#!/usr/bin/env bash
# The installed tools the flow and the benches call; a missing one fails CI.
set -u
status=0
for command in gatesyn laypnr poppy eqcheck signoff openroad yosys verilator klayout; do
  if command -v "$command" >/dev/null; then
    echo "tool $command: $(command -v "$command")"
  else
    echo "tool $command: missing"
    status=1
  fi
done
exit $status
