#!/usr/bin/env bash
# Equivalence checker for a netlist with inferred clock gates
# tools/equiv.sh runs it in place of the checker. The job gains the reading of the library gates as
# enables, as the synthesis hints ask, with the copies that one enable gets for every eight
# registers, and the chip reset, since gated registers hold their state and can start in one that
# the RTL lacks until the reset has run.
set -euo pipefail

if [ "${1:-}" != "--config" ] || [ ! -f "${2:-}" ]; then
  echo "equiv_gated: FAIL expected --config JOB"
  exit 4
fi
job=$2
grep -q '^clock_gates:' "$job" || printf "clock_gates: as_enables\ncloned_gates: allow\n" >> "$job"
grep -q "^reset:" "$job" || printf "reset: {rst_n: 0}\nreset_cycles: 8\n" >> "$job"

echo "equiv_gated: job $job reads clock gates as enables from the reset rst_n=0"
exec eqcheck "$@"
