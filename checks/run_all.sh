#!/usr/bin/env bash
# Full sign-off: the command at both levels, then the project's own checks on the final layouts
set -uo pipefail
cd "$(dirname "$0")/.."

results=()
failed=0

step() {
  local name=$1
  shift
  echo "run-all: $name started $(date -u +%FT%TZ)"
  if "$@"; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name")
    failed=$((failed + 1))
  fi
}

# Run the command, slice first, into the folders that the top's levels check reads
# Each run writes its figures to runs/signoff.csv, which is committed with the run's record.
step "signoff hre_slice" signoff run signoff/hre_slice.toml -j 8 --record
step "signoff hre" signoff run signoff/hre.toml -j 8 --record

# Run the own checks on the final databases and netlists
step "four-state, netlists" bash checks/fourstate/run.sh --netlist build/flow/hre/final.v build/flow/hre_slice/final.v
step "spine latency" bash checks/latency/run.sh
step "scan shift, slice" env LEVEL=hre_slice STAGE=final bash checks/scanshift/run.sh
step "scan shift, top" env LEVEL=hre STAGE=final bash checks/scanshift/run.sh
step "floorplan, slice" env LEVEL=hre_slice ODB=build/flow/hre_slice/final.odb bash checks/floorplan/run.sh
step "floorplan, top" env LEVEL=hre ODB=build/flow/hre/final.odb bash checks/floorplan/run.sh
step "flat timing" env INPUTS=final bash checks/flat_timing/run.sh
step "port budgets" env SOURCE="top ${TOP_RUN:-unnamed}, slice ${SLICE_RUN:-unnamed}" bash checks/budgets/run.sh
step "SLVT share" env INPUTS=final bash checks/slvt/run.sh
step "IR-drop split" env REPORT_SLICE=build/signoff/hre_slice/report.json REPORT_TOP=build/signoff/hre/report.json \
  bash checks/ir_split/run.sh

echo "run-all: results"
for line in "${results[@]}"; do
  echo "  $line"
done
echo "run-all: ${#results[@]} steps, $failed failed"
[ $failed -eq 0 ]
