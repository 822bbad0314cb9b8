#!/usr/bin/env bash
# Spine latency check with Icarus Verilog

set -u
cd "$(dirname "$0")/../.."

out=build/checks/latency
bench=checks/latency/hre_latency_tb.sv

fail() {
  echo "latency: FAIL $*"
  exit 1
}

# Find the tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Refuse older Icarus releases, which cannot elaborate the package's constant functions
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, $(command -v iverilog) is version ${version:-unknown}"

# Collect the design files
[ -f designs/hre.json ] || fail "designs/hre.json missing"
list=$(python3 -c 'import json; print("\n".join(json.load(open("designs/hre.json"))["files"]))') \
  || fail "cannot read the file list of designs/hre.json"
mapfile -t design <<< "$list"
design+=(sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/ICGx1_ASAP7_75t_R.v)
for file in "$bench" "${design[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# Build once for both runs
mkdir -p "$out"
echo "latency: compiling hre_latency_tb with ${#design[@]} files"
if ! iverilog -g2012 -s hre_latency_tb -o "$out/latency.vvp" "$bench" "${design[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -20
  fail "compilation failed, see $out/compile.log"
fi

# Run one case: 0 when every check passed, 1 when one failed, 2 when it did not finish
run_case() {
  local name=$1
  shift
  local log="$out/$name.log"
  echo "latency: running $name"
  timeout 100 vvp -n "$out/latency.vvp" "$@" > "$log" 2>&1
  local code=$?
  grep -v "^latency: PASS " "$log" | grep -v '\$finish called' | sed 's/^/    /'
  summary=$(grep -E '^latency: [0-9]+ checks, [0-9]+ failed$' "$log" | tail -1)
  if [ $code -ne 0 ] || [ -z "$summary" ]; then
    summary="did not finish (exit $code), see $log"
    return 2
  fi
  local count
  local failed
  count=$(echo "$summary" | awk '{print $2}')
  failed=$(echo "$summary" | awk '{print $4}')
  [ "$count" -gt 0 ] || return 2
  [ "$failed" -eq 0 ] || return 1
  return 0
}

# Run the design against the planned 4 cycles, which must pass
run_case clean +seed=1
clean_code=$?
clean_summary=$summary

# Run it against a wrong 3 cycles, which must fail
run_case fault_expect3 +seed=1 +fault=expect3
fault_code=$?
fault_summary=$summary

# Report both
status=0
if [ $clean_code -eq 0 ]; then
  echo "latency: clean run passed ($clean_summary)"
else
  echo "latency: clean run FAILED ($clean_summary)"
  status=1
fi
if [ $fault_code -eq 1 ]; then
  echo "latency: fault run expect3 failed as it must ($fault_summary)"
else
  echo "latency: fault run expect3 was NOT caught ($fault_summary)"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "latency: PASS"
else
  echo "latency: FAIL"
fi
exit $status
