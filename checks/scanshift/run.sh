#!/usr/bin/env bash
# Scan shift check on the stitched netlists

set -u
cd "$(dirname "$0")/../.."

level=${LEVEL:-hre_slice}
stage=${STAGE:-place}
fault=${FAULT:-swap}
iverilog=${IVERILOG:-/usr/local/bin/iverilog}
vvp=$(dirname "$iverilog")/vvp
out=${OUT:-build/checks/scanshift/$level}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
macro_models=(sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeram7_64x256.v)
bench=checks/scanshift/scanshift_tb.sv

fail() {
  echo "scanshift: FAIL $*"
  exit 1
}

# Find the tools
for tool in "$iverilog" "$vvp"; do
  [ -x "$tool" ] || fail "$tool not found"
done
for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Refuse Icarus releases before 13
version=$("$iverilog" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, $iverilog is version ${version:-unknown}"
[ -d "$cells" ] || fail "no ASAP7 cell models at $cells"

# Pick the databases of the level
case $level in
  hre_slice)
    databases=(hre_slice)
    ;;
  hre)
    databases=(hre hre_slice)
    ;;
  *)
    fail "unknown LEVEL $level, use hre_slice or hre"
    ;;
esac
for file in "$bench" checks/scanshift/chains.py "${macro_models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# Write each netlist from its placed database
mkdir -p "$out"
netlists=()
reports=()
for design in "${databases[@]}"; do
  # Take a level from another build when SLICE_DIR or TOP_DIR names one
  folder=build/flow/$design
  [ $design = hre_slice ] && folder=${SLICE_DIR:-$folder}
  [ $design = hre ] && folder=${TOP_DIR:-$folder}
  database=$folder/$stage.odb
  report=$folder/reports/scan_chains.txt
  # The slice's tree stage stitches its chains again and reports them apart
  [ $design = hre_slice ] && [ "$stage" != place ] && report=$folder/reports/scan_chains_cts.txt
  [ -f "$database" ] || fail "no stitched database $database"
  [ -f "$report" ] || fail "no chain report $report"
  echo "scanshift: writing the $design netlist from $database"
  rm -f "$out/$design.v"
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$out/$design.v" > "$out/write_$design.tcl"
  if ! openroad -no_init -no_splash -exit -threads 2 "$out/write_$design.tcl" > "$out/write_$design.log" 2>&1 \
      || [ ! -s "$out/$design.v" ]; then
    tail -5 "$out/write_$design.log"
    fail "could not write the $design netlist, see $out/write_$design.log"
  fi
  netlists+=(--netlist "$out/$design.v")
  reports+=(--report "$design=$report")
done

# Trace the chains, build and shift one case, and leave its exit code and shift errors in its folder
# Codes: 0 passed, 1 failed, 2 did not run.
run_case() {
  local name=$1
  local case_fault=$2
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  echo "2 -" > "$work/result"
  echo "scanshift: tracing the chains of $level ($name)"
  python3 checks/scanshift/chains.py "${netlists[@]}" --top "$level" --cells "$cells" \
    $(printf -- '--macro-model %s ' "${macro_models[@]}") "${reports[@]}" --fault "$case_fault" \
    --out "$work" > "$work/trace.log" 2>&1
  local trace_code=$?
  sed 's/^/    /' "$work/trace.log"
  if [ $trace_code -gt 1 ] || [ ! -f "$work/scanshift_tasks.svh" ]; then
    return
  fi
  mapfile -t simulated < "$work/netlists.txt"

  echo "scanshift: compiling $name"
  if ! "$iverilog" -g2012 -s scanshift_tb -I "$work" -o "$work/scanshift.vvp" "$bench" "$work/cells.v" \
      "${macro_models[@]}" "${simulated[@]}" > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | head -20
    return
  fi

  echo "scanshift: shifting $name"
  timeout 900 "$vvp" -n "$work/scanshift.vvp" > "$work/shift.log" 2>&1
  local code=$?
  grep -v '\$finish called' "$work/shift.log" | sed 's/^/    /'
  local summary
  local errors
  summary=$(grep -E '^scanshift: [0-9]+ chains, [0-9]+ failed$' "$work/shift.log" | tail -1)
  errors=$(sed -n 's/^scanshift: \([0-9]*\) shift errors$/\1/p' "$work/shift.log" | tail -1)
  if [ $code -ne 0 ] || [ -z "$summary" ] || [ -z "$errors" ]; then
    echo "scanshift: $name did not finish (exit $code)"
    return
  fi
  local failed
  failed=$(echo "$summary" | awk '{print $4}')
  if [ "$failed" -eq 0 ] && [ "$errors" -eq 0 ] && [ $trace_code -eq 0 ]; then
    echo "0 $errors" > "$work/result"
  else
    echo "1 $errors" > "$work/result"
  fi
}

# Run the clean netlist, which must pass, and the faulty copy, whose shift must fail, side by side
start=$(date +%s)
echo "scanshift: running the clean case and fault $fault of $level"
run_case clean none > "$out/clean.out" 2>&1 &
clean_job=$!
run_case "fault_$fault" "$fault" > "$out/fault.out" 2>&1 &
fault_job=$!
wait $clean_job $fault_job
cat "$out/clean.out" "$out/fault.out"
read -r clean_code clean_errors < "$out/clean/result"
read -r fault_code fault_errors < "$out/fault_$fault/result"

# Report both
status=0
case $clean_code in
  0) echo "scanshift: clean run of $level passed" ;;
  1) echo "scanshift: clean run of $level FAILED"; status=1 ;;
  *) echo "scanshift: clean run of $level did not run, see $out/clean"; status=1 ;;
esac
if [ "$fault_code" = 1 ] && [ "$fault_errors" -gt 0 ]; then
  echo "scanshift: fault run $fault failed as it must ($fault_errors shift errors)"
elif [ "$fault_code" = 2 ]; then
  echo "scanshift: fault run $fault did not run, see $out/fault_$fault"
  status=1
else
  echo "scanshift: fault run $fault was NOT caught"
  status=1
fi
echo "scanshift: took $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
  echo "scanshift: PASS"
else
  echo "scanshift: FAIL"
fi
exit $status
