#!/usr/bin/env bash
# Four-state reset check with Icarus Verilog

set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/checks/fourstate}
bench=checks/fourstate/hre_fourstate_tb.sv
defines=()

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# Find the tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Refuse older Icarus releases, which cannot elaborate the package's constant functions
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, $(command -v iverilog) is version ${version:-unknown}"

# Take the netlists of hre and hre_slice after --netlist, else the RTL of designs/hre.json
if [ $# -gt 0 ] && [ "$1" = "--netlist" ]; then
  shift
  [ $# -gt 0 ] || fail "--netlist needs at least one file"
  mode=netlist
  design=("$@")
  cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  [ -d "$cells" ] || fail "no ASAP7 cell models at $cells"
  mkdir -p "$out/netlist/cells"

  # Take the cell models for every threshold voltage
  # The platform ships RVT models only, so the LVT and SLVT names are made from them.
  # dff.v is left out: it replaces the UDP flops for Verilator and would define them twice.
  for model in "$cells"/*.v; do
    [ "$(basename "$model")" = dff.v ] && continue
    design+=("$model")
    for flavor in L SL; do
      renamed="$out/netlist/cells/$(basename "$model" .v)_$flavor.v"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$renamed"
      design+=("$renamed")
    done
  done
  design+=(sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeram7_64x256.v)
  defines+=(-DNETLIST)
  # A gate-level run of the whole chip took over 100 s under load, against 10 to 20 s for the RTL.
  run_timeout=900
elif [ $# -gt 0 ]; then
  fail "unknown argument $1"
else
  mode=rtl
  run_timeout=100
  [ -f designs/hre.json ] || fail "designs/hre.json missing"
  list=$(python3 -c 'import json; print("\n".join(json.load(open("designs/hre.json"))["files"]))') \
    || fail "cannot read the file list of designs/hre.json"
  mapfile -t design <<< "$list"
  design+=(sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/ICGx1_ASAP7_75t_R.v)
fi

for file in "$bench" "${design[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# Build once for both runs
work="$out/$mode"
mkdir -p "$work"
echo "fourstate: compiling hre_fourstate_tb with ${#design[@]} $mode files"
if ! iverilog -g2012 "${defines[@]}" -s hre_fourstate_tb -o "$work/fourstate.vvp" "$bench" "${design[@]}" \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -20
  fail "compilation failed, see $work/compile.log"
fi

# Run one case: 0 when every check passed, 1 when one failed, 2 when it did not finish
run_case() {
  local name=$1
  shift
  local log="$work/$name.log"
  echo "fourstate: running $name"
  timeout "$run_timeout" vvp -n "$work/fourstate.vvp" "$@" > "$log" 2>&1
  local code=$?
  grep -v "^fourstate: PASS " "$log" | grep -v '\$finish called' | sed 's/^/    /'
  summary=$(grep -E '^fourstate: [0-9]+ checks, [0-9]+ failed$' "$log" | tail -1)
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

# Run the clean case, which must pass
run_case clean
clean_code=$?
clean_summary=$summary

# Run the fault case, which must fail
# The fault holds one record macro off through the clear, so its records stay unknown.
run_case fault_no_clear +fault=no_clear
fault_code=$?
fault_summary=$summary

# Report both
status=0
if [ $clean_code -eq 0 ]; then
  echo "fourstate: clean run passed ($clean_summary)"
else
  echo "fourstate: clean run FAILED ($clean_summary)"
  status=1
fi
if [ $fault_code -eq 1 ]; then
  echo "fourstate: fault run no_clear failed as it must ($fault_summary)"
else
  echo "fourstate: fault run no_clear was NOT caught ($fault_summary)"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "fourstate: PASS"
else
  echo "fourstate: FAIL"
fi
exit $status
