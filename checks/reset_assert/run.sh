#!/usr/bin/env bash
# Core reset assertion to tx tvalid on the final top

set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/reset_assert}
platform=${FLOW_HOME:-}/platforms/asap7
netlist_top=${NETLIST_TOP:-build/flow/hre/final.v}
netlist_slice=${NETLIST_SLICE:-build/flow/hre_slice/final.v}
spef_top=${SPEF_TOP:-build/flow/hre/final.spef}
# tvalid must be low at the edge one clk_core period after rst_core_n falls
limit_ps=${LIMIT_PS:-941.18}
mkdir -p "$out"

fail() {
  echo "reset-assert: FAIL $*"
  exit 1
}

# Find the tool and the inputs
command -v sta > /dev/null || fail "sta not found"
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
for file in "$netlist_top" "$netlist_slice" "$spef_top"; do
  [ -f "$file" ] || fail "missing input $file"
done

# Time each corner in a session of its own
for corner in SS TT FF; do
  echo "reset-assert: timing $corner"
  env CORNER=$corner PLATFORM_DIR="$platform" NETLIST_TOP="$netlist_top" NETLIST_SLICE="$netlist_slice" \
    SPEF_TOP="$spef_top" timeout 600 sta -no_init -no_splash -exit -threads 1 \
    checks/reset_assert/reset_assert.tcl > "$out/$corner.log" 2>&1 \
    || fail "$corner session stopped, see $out/$corner.log"
done

# Judge every port at every corner against the limit
judge() {
  local limit=$1 failed=0 checks=0 corner port arrival
  for corner in SS TT FF; do
    for port in tx0_tvalid tx1_tvalid tx2_tvalid tx3_tvalid; do
      checks=$((checks + 1))
      arrival=$(awk -v port="$port" '
        $0 == "reset-assert: path to " port { inside = 1; next }
        inside && /data arrival time/ { print $1; exit }' "$out/$corner.log")
      if [ -z "$arrival" ]; then
        echo "reset-assert: FAIL $corner $port: no path from rst_core_n in $out/$corner.log"
        failed=$((failed + 1))
      elif awk -v a="$arrival" -v l="$limit" 'BEGIN { exit !(a < l) }'; then
        echo "reset-assert: pass $corner $port low $arrival ps after rst_core_n falls (at most $limit)"
      else
        echo "reset-assert: FAIL $corner $port low $arrival ps after rst_core_n falls (at most $limit)"
        failed=$((failed + 1))
      fi
    done
  done
  echo "reset-assert: $checks checks, $failed failed"
  [ $failed -eq 0 ]
}

judge "$limit_ps" | tee "$out/result.txt"
result=${PIPESTATUS[0]}

# Show that a limit the design cannot meet fails
if judge 100 > "$out/fault_limit.txt"; then
  echo "reset-assert: FAIL the fault limit of 100 ps was not caught"
  exit 1
fi
echo "reset-assert: fault limit 100 ps caught: $(grep -c FAIL "$out/fault_limit.txt") of 12 ports over it"
[ "$result" -eq 0 ] && echo "reset-assert: PASS" || echo "reset-assert: FAIL"
exit "$result"
