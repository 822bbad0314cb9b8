#!/usr/bin/env bash
# Power by group at TT on the workload

set -u
cd "$(dirname "$0")/../.."

level=${LEVEL:-hre_slice}
signoff_build=${SIGNOFF_BUILD:-build/signoff}
netlist=${NETLIST:-${FLOW_BUILD:-build/flow}/$level/final.v}
out=${OUT:-build/checks/power_groups/$level}

fail() {
  echo "power-groups: FAIL $*"
  echo "power-groups: 1 checks, 1 failed"
  exit 1
}

# Find the inputs
# The slice's power adds the SRAM estimates of its limits, and the top's adds each slice at the slice
# run's own figure.
command -v python3 > /dev/null || fail "python3 not found"
case $level in
  hre_slice)
    extra=(--limits signoff/hre_slice.limits.toml)
    ;;
  hre)
    extra=(--slice-report "$signoff_build/hre_slice/report.json")
    ;;
  *)
    fail "unknown LEVEL $level, use hre_slice or hre"
    ;;
esac
table=$signoff_build/$level/power/instances.tsv
report=$signoff_build/$level/report.json
for file in "$table" "$report" "$netlist" "${extra[1]}"; do
  [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$out"
echo "power-groups: $level from $table, $report and $netlist"

# Sort the table into groups and reconcile it with sign-off's figures
python3 checks/power_groups/power_groups.py --name "$level" --table "$table" --report "$report" \
  --netlist "$netlist" "${extra[@]}" | tee "$out/report.txt"
code=${PIPESTATUS[0]}
if ! grep -qE '^power-groups: [0-9]+ checks, [0-9]+ failed$' "$out/report.txt" || [ "$code" -gt 1 ]; then
  fail "the verdict could not be read (exit $code)"
fi
exit "$code"
