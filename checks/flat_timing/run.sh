#!/usr/bin/env bash
# Flat timing of the top with its four slices

set -u
cd "$(dirname "$0")/../.."

inputs=${INPUTS:-final}
out=${OUT:-build/checks/flat_timing/$inputs}
check=checks/flat_timing
platform=${FLOW_HOME:-}/platforms/asap7

fail() {
  echo "flat-timing: FAIL $*"
  echo "flat-timing: 1 checks, 1 failed"
  exit 1
}

# Find the tools
for tool in sta openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
mkdir -p "$out"

# Pick the inputs
case $inputs in
  final)
    netlist_top=${NETLIST_TOP:-build/flow/hre/final.v}
    netlist_slice=${NETLIST_SLICE:-build/flow/hre_slice/final.v}
    spef_top=${SPEF_TOP:-build/flow/hre/final.spef}
    spef_slice=${SPEF_SLICE:-build/flow/hre_slice/final.spef}
    clocks=${CLOCKS:-propagated}
    echo "flat-timing: final netlists with extracted parasitics"
    ;;
  place)
    # Write the netlists and the wire estimates of the placed levels
    netlist_top=${NETLIST_TOP:-$out/hre.v}
    netlist_slice=${NETLIST_SLICE:-$out/hre_slice.v}
    spef_top=${SPEF_TOP:-$out/hre.spef}
    spef_slice=${SPEF_SLICE:-$out/hre_slice.spef}
    clocks=${CLOCKS:-ideal}
    pids=()
    for level in hre hre_slice; do
      odb=build/flow/$level/place.odb
      [ -f "$odb" ] || fail "$odb does not exist"
      if [ "$odb" -nt "$out/$level.v" ] || [ "$odb" -nt "$out/$level.spef" ]; then
        echo "flat-timing: writing the netlist and estimated parasitics of $odb"
        env ODB="$odb" PLATFORM_DIR="$platform" NETLIST="$out/$level.v" SPEF="$out/$level.spef" \
          MACROS="$([ $level = hre_slice ] && echo fakeram_256x64 fakeram_256x128 fakeram7_64x256)" \
          timeout 300 openroad -no_init -no_splash -exit -threads 1 $check/placed_inputs.tcl \
          > "$out/inputs_$level.log" 2>&1 &
        pids+=($!)
      fi
    done
    for pid in "${pids[@]}"; do
      wait "$pid" || fail "writing the placed inputs failed, see $out/inputs_*.log"
    done
    echo "flat-timing: note: placed databases, so the parasitics are placement estimates" \
      "(estimate_parasitics -placement), not extraction"
    ;;
  *)
    fail "INPUTS must be final or place, not $inputs"
    ;;
esac
if [ "$clocks" = ideal ]; then
  echo "flat-timing: note: clocks are ideal, as a placed level has no clock tree to propagate through"
fi
for file in "$netlist_top" "$netlist_slice" "$spef_top" "$spef_slice" constraints/hre.sdc \
    constraints/hre_slice.sdc signoff/hre_slice.toml; do
  [ -f "$file" ] || fail "missing input $file"
done
echo "flat-timing: top $netlist_top with $spef_top"
echo "flat-timing: slice $netlist_slice with $spef_slice under u_slice0 to u_slice3"

# Run one mode and corner in a session of its own
# A fault name adds a second pass with the period cut by 25%, written to that name's report.
session() {
  local name=$1 mode=$2 corner=$3 fault=${4:-}
  echo "flat-timing: starting $name${fault:+, with the period-cut fault pass}"
  rm -f "$out/$name.txt" ${fault:+"$out/$fault.txt"}
  env MODE="$mode" CORNER="$corner" PLATFORM_DIR="$platform" CLOCKS="$clocks" SDC=constraints/hre.sdc \
    NETLIST_TOP="$netlist_top" NETLIST_SLICE="$netlist_slice" SPEF_TOP="$spef_top" SPEF_SLICE="$spef_slice" \
    REPORT="$out/$name.txt" PATHS="$out/${name}_paths.txt" PERIOD_CUT_PCT="${PERIOD_CUT_PCT:-}" \
    FAULT_REPORT="${fault:+$out/$fault.txt}" FAULT_PATHS="${fault:+$out/${fault}_paths.txt}" FAULT_CUT_PCT=25 \
    timeout 900 sta -no_init -no_splash -exit -threads 1 $check/flat_timing.tcl > "$out/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ]; then
    echo "flat-timing: $name stopped with exit $code:"
    grep -E '^(Error|flat-timing:)' "$out/$name.log" | tail -5 | sed 's/^/    /'
  else
    grep -E '^flat-timing: .*(WNS|fault)' "$out/$name.log"
    echo "flat-timing: $name done, see $out/$name.log"
  fi
}

# Time both modes at every corner, two sessions at a time
# The func SS session also runs the period-cut fault, so it starts first.
faults=${FAULTS:-1}
fault_pass=""
if [ "$faults" = 1 ]; then
  fault_pass=fault_period_cut
fi
if [ -n "${PERIOD_CUT_PCT:-}" ]; then
  echo "flat-timing: fault: clk_core period cut by $PERIOD_CUT_PCT% in every session"
fi
session func_SS func SS "$fault_pass" &
session func_FF func FF &
wait -n
session func_TT func TT &
wait -n
session shift_SS shift SS &
wait -n
session shift_TT shift TT &
wait -n
session shift_FF shift FF &
wait

# Show that each fault makes the check fail
fault_checks=0
fault_failures=0
if [ "$faults" = 1 ]; then
  python3 $check/judge.py --label "fault BUDGET_PCT=5" --budget-pct 5 --ports-out "$out/fault_budget_ports.txt" \
    --reports "$out"/{func,shift}_{SS,TT,FF}.txt > "$out/fault_budget.log"
  code=$?
  fault_checks=$((fault_checks + 1))
  if [ $code -eq 1 ] && grep -q "FAIL .*port budget: .*outside" "$out/fault_budget.log"; then
    echo "flat-timing: fault BUDGET_PCT=5 caught: $(grep -E 'checks, [0-9]+ failed$' "$out/fault_budget.log" \
      | sed -E 's/.* ([0-9]+) checks, ([0-9]+) failed$/\2 of \1 checks failed/')"
  else
    echo "flat-timing: FAIL fault BUDGET_PCT=5 was not caught (exit $code, see $out/fault_budget.log)"
    fault_failures=$((fault_failures + 1))
  fi
  python3 $check/judge.py --label "fault period cut 25%" --ports-out "$out/fault_period_cut_ports.txt" \
    --reports "$out/fault_period_cut.txt" > "$out/fault_period_cut_judge.log"
  code=$?
  fault_checks=$((fault_checks + 1))
  if [ $code -eq 1 ] && grep -q "FAIL func SS: setup WNS" "$out/fault_period_cut_judge.log"; then
    echo "flat-timing: fault period cut 25% caught: $(grep -E '^flat-timing: FAIL func SS: setup WNS' \
      "$out/fault_period_cut_judge.log" | sed 's/^flat-timing: FAIL //'), $(grep -E 'checks, [0-9]+ failed$' \
      "$out/fault_period_cut_judge.log" | sed -E 's/.* ([0-9]+) checks, ([0-9]+) failed$/\2 of \1 checks failed/')"
  else
    echo "flat-timing: FAIL fault period cut 25% was not caught (exit $code, see $out/fault_period_cut_judge.log)"
    fault_failures=$((fault_failures + 1))
  fi
  # Give scan_en too small a share outside, then inside
  for scan_enable_pct in 5 99; do
    log=$out/fault_scan_enable_$scan_enable_pct.log
    python3 $check/judge.py --label "fault SCAN_ENABLE_PCT=$scan_enable_pct" --scan-enable-pct $scan_enable_pct \
      --shown-failures 100 --ports-out "$out/fault_scan_enable_${scan_enable_pct}_ports.txt" \
      --reports "$out"/{func,shift}_{SS,TT,FF}.txt > "$log"
    code=$?
    fault_checks=$((fault_checks + 1))
    caught=$(grep -cE '^flat-timing: FAIL shift (SS|TT|FF): port budget: u_slice[0-3]/scan_en ' "$log")
    other=$(grep -E '^flat-timing: FAIL ' "$log" | grep -cvE ': port budget: u_slice[0-3]/scan_en ')
    if [ $code -eq 1 ] && [ "$caught" -gt 0 ]; then
      echo "flat-timing: fault SCAN_ENABLE_PCT=$scan_enable_pct caught: $caught scan_en port checks failed" \
        "($other other checks)"
    else
      echo "flat-timing: FAIL fault SCAN_ENABLE_PCT=$scan_enable_pct was not caught (exit $code, see $log)"
      fault_failures=$((fault_failures + 1))
    fi
  done
  fault_checks=$((fault_checks + 1))
  if grep -q "fault scan_en released: caught: flat-timing: .* which no scan enable holds at 0" "$out/func_SS.log"; then
    echo "flat-timing: fault scan_en released caught: the scan-input cut found no proof"
  else
    echo "flat-timing: FAIL fault scan_en released was not caught (see $out/func_SS.log)"
    fault_failures=$((fault_failures + 1))
  fi
fi

# Judge the clean case
budget_option=()
if [ -n "${BUDGET_PCT:-}" ]; then
  budget_option=(--budget-pct "$BUDGET_PCT")
fi
python3 $check/judge.py --label "$inputs" "${budget_option[@]}" --ports-out "$out/ports.txt" \
  --reports "$out"/{func,shift}_{SS,TT,FF}.txt | tee "$out/judge.log"
code=${PIPESTATUS[0]}
summary=$(grep -E 'checks, [0-9]+ failed$' "$out/judge.log" | tail -1)
checks=$(echo "$summary" | sed -E 's/.* ([0-9]+) checks, ([0-9]+) failed$/\1/')
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) checks, ([0-9]+) failed$/\2/')
if [ -z "$summary" ] || [ $code -gt 1 ]; then
  echo "flat-timing: FAIL the verdict could not be read (exit $code)"
  checks=${checks:-0}
  failed=$((${failed:-0} + 1))
  checks=$((checks + 1))
fi
if [ "$clocks" = ideal ]; then
  echo "flat-timing: note: ideal clocks and placement estimates, so these figures are not sign-off figures"
fi
echo "flat-timing: note: in shift, scan_en is timed as an input with its own share, and a slice's inside on it" \
  "is its worst setup path from the slice pin to any SE, TE or other endpoint that its tree reaches"
echo "flat-timing: $((checks + fault_checks)) checks, $((failed + fault_failures)) failed"
[ $((failed + fault_failures)) -eq 0 ]
