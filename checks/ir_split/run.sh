#!/usr/bin/env bash
# IR-drop split check

set -u
cd "$(dirname "$0")/../.."

report_slice=${REPORT_SLICE:-build/signoff/full-hre_slice/report.json}
report_top=${REPORT_TOP:-build/signoff/full-hre/report.json}
out=${OUT:-build/checks/ir_split}
name_slice=${NAME_SLICE:-hre_slice}
name_top=${NAME_TOP:-hre}

command -v python3 > /dev/null || { echo "ir-split: FAIL python3 not found"; echo "ir-split: 1 checks, 1 failed"; exit 1; }
mkdir -p "$out/fault_over" "$out/fault_top" "$out/fault_missing"

# Judge the last full runs
# The 3% static drop of each rail is split between the levels, because the slice's drop adds to the top's.
echo "ir-split: slice $report_slice, top $report_top"
python3 checks/ir_split/ir_split.py --report-slice "$report_slice" --report-top "$report_top" --total 3.0 \
  --name-slice "$name_slice" --name-top "$name_top" | tee "$out/clean.log"
clean=${PIPESTATUS[0]}

# Write made-up reports: a slice over its share, a top within its own, and a slice report without the figure
cat > "$out/fault_over/report.json" <<'EOF'
{"name": "hre_slice", "verdict": "FAIL", "not_run": [], "figures": {"ir_drop_pct": 1.4}, "checks": {}}
EOF
cat > "$out/fault_top/report.json" <<'EOF'
{"name": "hre", "verdict": "PASS", "not_run": [], "figures": {"ir_drop_pct": 1.5}, "checks": {}}
EOF
cat > "$out/fault_missing/report.json" <<'EOF'
{"name": "hre_slice", "verdict": "PARTIAL", "not_run": [], "figures": {}, "checks": {}}
EOF

# Show that each made-up report fails
fault_failed=0
for fault in over missing; do
  python3 checks/ir_split/ir_split.py --report-slice "$out/fault_$fault/report.json" \
    --report-top "$out/fault_top/report.json" --total 3.0 > "$out/fault_$fault.log"
  code=$?
  if [ $code -eq 1 ] && grep -q "^ir-split: FAIL hre_slice:" "$out/fault_$fault.log"; then
    echo "ir-split: fault $fault caught: $(grep -m1 '^ir-split: FAIL hre_slice:' "$out/fault_$fault.log" | sed 's/^ir-split: FAIL //')"
  else
    echo "ir-split: FAIL fault $fault was not caught (exit $code, see $out/fault_$fault.log)"
    fault_failed=$((fault_failed + 1))
  fi
done

# Sum up the clean case and the faults
summary=$(grep -E '^ir-split: [0-9]+ checks, [0-9]+ failed$' "$out/clean.log" | tail -1)
checks=$(echo "$summary" | awk '{print $2}')
failed=$(echo "$summary" | awk '{print $4}')
if [ -z "$summary" ] || [ "$clean" -gt 1 ]; then
  echo "ir-split: FAIL the verdict could not be read (exit $clean)"
  checks=$((${checks:-0} + 1))
  failed=$((${failed:-0} + 1))
fi
echo "ir-split: $((checks + 2)) checks, $((failed + fault_failed)) failed"
[ $((failed + fault_failed)) -eq 0 ]
