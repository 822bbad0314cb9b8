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
step "flat timing" env INPUTS=final bash checks/flat_timing/run.sh
step "port budgets" env SOURCE="top ${TOP_RUN:-unnamed}, slice ${SLICE_RUN:-unnamed}" bash checks/budgets/run.sh
step "SLVT share" env INPUTS=final bash checks/slvt/run.sh
step "IR-drop split" env REPORT_SLICE=build/signoff/hre_slice/report.json REPORT_TOP=build/signoff/hre/report.json \
  bash checks/ir_split/run.sh

# Release 1.2: the ECO echo_ttl on release 1.1's databases, with the same checks into folders of its own
eco=build/eco/echo_ttl
eco_slice=$eco/flow/hre_slice
step "ECO echo_ttl layout and views" make --no-print-directory eco-echo-ttl
step "ECO bench, project runs" make --no-print-directory eco-echo-ttl-bench
step "ECO mutants of the new logic" make --no-print-directory eco-echo-ttl-mutants
signoff_step "signoff hre_slice_echo_ttl" signoff run signoff/hre_slice_echo_ttl.toml -j 8 --record
signoff_step "signoff hre_echo_ttl" signoff run signoff/hre_echo_ttl.toml -j 8 --record
step "ECO equivalence of the undecided register" make --no-print-directory eco-echo-ttl-equiv
step "ECO four-state, netlists" env OUT=build/checks/fourstate/echo_ttl \
  bash checks/fourstate/run.sh --netlist build/flow/hre/final.v $eco_slice/final.v
step "ECO scan shift, slice" env LEVEL=hre_slice STAGE=final SLICE_DIR=$eco_slice \
  OUT=build/checks/scanshift/echo_ttl-hre_slice bash checks/scanshift/run.sh
step "ECO scan shift, top" env LEVEL=hre STAGE=final SLICE_DIR=$eco_slice OUT=build/checks/scanshift/echo_ttl-hre \
  bash checks/scanshift/run.sh
step "ECO floorplan, slice" env LEVEL=hre_slice ODB=$eco_slice/final.odb OUT=build/checks/floorplan/echo_ttl \
  bash checks/floorplan/run.sh
step "ECO flat timing" env INPUTS=final NETLIST_SLICE=$eco_slice/final.v SPEF_SLICE=$eco_slice/final.spef \
  OUT=build/checks/flat_timing/echo_ttl bash checks/flat_timing/run.sh
step "ECO port budgets" env SOURCE="top ${TOP_RUN:-unnamed}, slice ${ECO_SLICE_RUN:-unnamed} (ECO echo_ttl)" \
  FLAT=build/checks/flat_timing/echo_ttl OUT=build/checks/budgets/echo_ttl bash checks/budgets/run.sh
step "ECO SLVT share" env INPUTS=final NETLIST_SLICE=$eco_slice/final.v OUT=build/checks/slvt/echo_ttl \
  bash checks/slvt/run.sh
step "ECO IR-drop split" env REPORT_SLICE=build/signoff/hre_slice_echo_ttl/report.json \
  REPORT_TOP=build/signoff/hre_echo_ttl/report.json NAME_SLICE=hre_slice_echo_ttl NAME_TOP=hre_echo_ttl \
  OUT=build/checks/ir_split/echo_ttl bash checks/ir_split/run.sh

echo "run-all: results"
for line in "${results[@]}"; do
  echo "  $line"
done
echo "run-all: ${#results[@]} steps, $failed failed, $open open (not signed off)"
[ $failed -eq 0 ] && [ $open -eq 0 ]
