#!/usr/bin/env bash
# Port budget table from the flat timing run

set -u
cd "$(dirname "$0")/../.."

flat=${FLAT:-build/checks/flat_timing/final}
odb=${ODB:-build/flow/hre/final.odb}
out=${OUT:-build/checks/budgets}
table=${TABLE:-$out/budgets.tsv}
check=checks/budgets
mkdir -p "$out"

fail() {
  echo "budgets: FAIL $*"
  echo "budgets: 1 checks, 1 failed"
  exit 1
}

# Find the inputs
command -v openroad > /dev/null || fail "openroad not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -f "$odb" ] || fail "$odb does not exist"
for mode in func shift; do
  for corner in SS TT FF; do
    [ -f "$flat/${mode}_$corner.txt" ] || fail "no flat timing report $flat/${mode}_$corner.txt (run checks/flat_timing/run.sh)"
    [ "$flat/${mode}_$corner.txt" -nt "$odb" ] || fail "$flat/${mode}_$corner.txt is older than $odb"
  done
done

# Measure the route of every slice pin on the top
routes=$out/routes.txt
if [ ! -f "$routes" ] || [ "$odb" -nt "$routes" ]; then
  echo "budgets: measuring the slice pin routes in $odb"
  env ODB="$odb" OUT="$routes.part" timeout 600 openroad -no_init -no_splash -exit -threads 1 $check/route_lengths.tcl \
    > "$out/routes.log" 2>&1 || fail "route lengths failed, see $out/routes.log"
  mv "$routes.part" "$routes"
fi
grep -E '^route-lengths:' "$out/routes.log"

# Show that a budget that no port meets fails the table
python3 $check/budget_table.py --flat "$flat" --routes "$routes" --out "$out/fault_slice_share.tsv" \
  --slice-share 0.05 > "$out/fault_slice_share.log"
code=$?
faults=1
if [ $code -eq 1 ] && grep -q '^budgets: FAIL slice ' "$out/fault_slice_share.log"; then
  echo "budgets: fault slice share 5% caught: $(grep -E '^budgets: [0-9]+ ports judged' "$out/fault_slice_share.log" \
    | sed 's/^budgets: //')"
  faults=0
else
  echo "budgets: FAIL fault slice share 5% was not caught (exit $code, see $out/fault_slice_share.log)"
fi

# Show that too small a share of scan_en fails it, outside and then inside the slice
for share in 0.05 0.99; do
  log=$out/fault_scan_enable_$share.log
  python3 $check/budget_table.py --flat "$flat" --routes "$routes" --out "$out/fault_scan_enable_$share.tsv" \
    --scan-enable-share $share > "$log"
  code=$?
  if [ $code -eq 1 ] && grep -q '^budgets: FAIL slice scan_en ' "$log"; then
    echo "budgets: fault scan_en share $share caught: $(grep -E '^budgets: FAIL slice scan_en ' "$log" \
      | sed 's/^budgets: FAIL //')"
  else
    echo "budgets: FAIL fault scan_en share $share was not caught (exit $code, see $log)"
    faults=$((faults + 1))
  fi
done

# Write the table of the run
python3 $check/budget_table.py --flat "$flat" --routes "$routes" --out "$table" \
  --source "${SOURCE:+ ($SOURCE)}" | tee "$out/budgets.log"
code=${PIPESTATUS[0]}
if [ $code -gt 1 ] || ! grep -qE '^budgets: [0-9]+ ports judged' "$out/budgets.log"; then
  echo "budgets: FAIL the table could not be written (exit $code)"
  code=1
fi
[ $code -eq 0 ] && [ $faults -eq 0 ]
