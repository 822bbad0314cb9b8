#!/usr/bin/env bash
# Full sign-off: the command at both levels, then the project's own checks on the final layouts
set -uo pipefail
cd "$(dirname "$0")/.."

results=()
failed=0
open=0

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

# A sign-off run passes only on SIGNOFF PASS. SIGNOFF OPEN also exits 0, since all that failed is on the
# pending list, but it is not signed off, so it is listed as open and make signoff fails on it.
signoff_step() {
  local name=$1 log rc verdict
  shift
  echo "run-all: $name started $(date -u +%FT%TZ)"
  log=$(mktemp)
  "$@" 2>&1 | tee "$log"
  rc=${PIPESTATUS[0]}
  verdict=$(grep -oE '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
  rm -f "$log"
  if [ "$rc" -eq 0 ] && [ "$verdict" = "SIGNOFF PASS" ]; then
    results+=("pass  $name")
  elif [ "$rc" -eq 0 ] && [ "$verdict" = "SIGNOFF OPEN" ]; then
    results+=("OPEN  $name")
    open=$((open + 1))
  else
    results+=("FAIL  $name (${verdict:-no verdict}, exit $rc)")
    failed=$((failed + 1))
  fi
}

# Run the command, slice first, into the folders that the top's levels check reads
# Each run writes its figures to runs/signoff.csv, which is committed with the run's record.
signoff_step "signoff hre_slice" signoff run signoff/hre_slice.toml -j 8 --record
signoff_step "signoff hre" signoff run signoff/hre.toml -j 8 --record

# Run the own checks on the final databases and netlists
step "four-state, netlists" bash checks/fourstate/run.sh --netlist build/flow/hre/final.v build/flow/hre_slice/final.v
step "spine latency" bash checks/latency/run.sh
step "scan shift, slice" env LEVEL=hre_slice STAGE=final bash checks/scanshift/run.sh
step "scan shift, top" env LEVEL=hre STAGE=final bash checks/scanshift/run.sh
step "floorplan, slice" env LEVEL=hre_slice ODB=build/flow/hre_slice/final.odb bash checks/floorplan/run.sh
step "floorplan, top" env LEVEL=hre ODB=build/flow/hre/final.odb bash checks/floorplan/run.sh
step "pins and outline against release 1.1" bash checks/pins/against_release.sh
step "scan enable in shift, slice" env LEVEL=hre_slice bash checks/scan_enable/run.sh
step "scan enable in shift, top" env LEVEL=hre bash checks/scan_enable/run.sh
step "flat timing" env INPUTS=final bash checks/flat_timing/run.sh
step "tvalid after the core reset" bash checks/reset_assert/run.sh
step "port budgets" env SOURCE="top ${TOP_RUN:-unnamed}, slice ${SLICE_RUN:-unnamed}" bash checks/budgets/run.sh
step "SLVT share" env INPUTS=final bash checks/slvt/run.sh
step "IR-drop split" env REPORT_SLICE=build/signoff/hre_slice/report.json REPORT_TOP=build/signoff/hre/report.json \
  bash checks/ir_split/run.sh
step "hold cells, slice" env LEVEL=hre_slice bash checks/hold_cells/run.sh
step "hold cells, top" env LEVEL=hre bash checks/hold_cells/run.sh
step "power by group, slice" env LEVEL=hre_slice bash checks/power_groups/run.sh
step "power by group, top" env LEVEL=hre bash checks/power_groups/run.sh

echo "run-all: results"
for line in "${results[@]}"; do
  echo "  $line"
done
echo "run-all: ${#results[@]} steps, $failed failed, $open open (not signed off)"
[ $failed -eq 0 ] && [ $open -eq 0 ]
