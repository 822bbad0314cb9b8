#!/usr/bin/env bash
# Scan enable tree in shift

set -u
cd "$(dirname "$0")/../.."

level=${LEVEL:-hre_slice}
out=${OUT:-build/checks/scan_enable/$level}
check=checks/scan_enable
platform=${FLOW_HOME:-}/platforms/asap7
odb=${ODB:-build/flow/$level/final.odb}
spef=${SPEF:-build/flow/$level/final.spef}
sdc=${SDC:-constraints/$level.sdc}
slice_views=${SLICE_VIEWS:-build/flow/hre_slice/abstract}
fault_slew=${FAULT_SLEW_LIMIT_PS:-50}

fail() {
  echo "scan-enable: FAIL $*"
  echo "scan-enable: 1 checks, 1 failed"
  exit 1
}

# Find the tools and inputs
for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
case $level in
  hre_slice)
    macros="fakeram_256x64 fakeram_256x128 fakeram7_64x256"
    inputs=("$odb" "$spef" "$sdc")
    ;;
  hre)
    macros=""
    inputs=("$odb" "$spef" "$sdc" "$slice_views/hre_slice.lef")
    for corner in SS FF; do
      inputs+=("$slice_views/hre_slice_$corner.lib" "$slice_views/hre_slice_$corner.latency")
    done
    ;;
  *)
    fail "unknown LEVEL $level, use hre_slice or hre"
    ;;
esac
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing input $file"
done
mkdir -p "$out"
echo "scan-enable: $level from $odb with $spef, constraints $sdc in shift"

# Time one corner in a session of its own
# The slice's outside share of scan_en is read from the slice SDC, for the top's check at the slice pins.
slice_outside=$(sed -n 's/.*set_input_delay .*-max \[expr {\([0-9.]*\) \* \$core_period}\] \[get_ports scan_en\].*/\1/p' \
  constraints/hre_slice.sdc | head -1)
[ -n "$slice_outside" ] || fail "no scan_en input delay found in constraints/hre_slice.sdc"
session() {
  local corner=$1
  echo "scan-enable: starting $level at $corner"
  rm -f "$out/$corner.txt"
  env LEVEL="$level" CORNER="$corner" FLOW_DIR=flow PLATFORM_DIR="$platform" VT_LIST="LVT RVT SLVT" NUM_THREADS=1 \
    MACROS="$macros" ODB="$odb" SPEF="$spef" SDC="$sdc" SLICE_VIEWS="$slice_views" \
    SLICE_OUTSIDE_PCT="$(python3 -c "print(100 * $slice_outside)")" REPORT="$out/$corner.txt" \
    timeout 1800 openroad -no_init -no_splash -exit -threads 1 $check/scan_enable.tcl > "$out/$corner.log" 2>&1
  local code=$?
  grep -E '^scan-enable:' "$out/$corner.log" | sed 's/^/    /'
  if [ $code -ne 0 ]; then
    echo "scan-enable: $corner stopped with exit $code:"
    grep -E '^(Error|\[ERROR)' "$out/$corner.log" | tail -5 | sed 's/^/    /'
  fi
}

# Run both corners side by side
start=$(date +%s)
session SS > "$out/SS.out" 2>&1 &
slow_job=$!
session FF > "$out/FF.out" 2>&1 &
fast_job=$!
wait $slow_job $fast_job
cat "$out/SS.out" "$out/FF.out"

# Judge the clean case
limits=()
[ -n "${SLEW_LIMIT_PS:-}" ] && limits+=(--slew-limit-ps "$SLEW_LIMIT_PS")
[ -n "${FANOUT_LIMIT:-}" ] && limits+=(--fanout-limit "$FANOUT_LIMIT")
[ -n "${CAP_LIMIT_FF:-}" ] && limits+=(--cap-limit-ff "$CAP_LIMIT_FF")
python3 $check/judge.py --label "$level" --sdc "$sdc" "${limits[@]}" --reports "$out/SS.txt" "$out/FF.txt" \
  | tee "$out/report.txt"
code=${PIPESTATUS[0]}
summary=$(grep -E '^scan-enable: [0-9]+ checks, [0-9]+ failed$' "$out/report.txt" | tail -1)
checks=$(echo "$summary" | awk '{print $2}')
failed=$(echo "$summary" | awk '{print $4}')
if [ -z "$summary" ] || [ $code -gt 1 ]; then
  echo "scan-enable: FAIL the verdict could not be read (exit $code)"
  checks=$((${checks:-0} + 1))
  failed=$((${failed:-0} + 1))
fi

# Show that a tightened slew limit fails
python3 $check/judge.py --label "$level, fault SLEW_LIMIT_PS=$fault_slew" --sdc "$sdc" --slew-limit-ps "$fault_slew" \
  --reports "$out/SS.txt" "$out/FF.txt" > "$out/fault_slew.log"
fault=$?
checks=$((checks + 1))
if [ $fault -eq 1 ] && grep -q "^scan-enable: FAIL .*slew .*over $fault_slew ps" "$out/fault_slew.log"; then
  echo "scan-enable: fault SLEW_LIMIT_PS=$fault_slew caught: $(grep -c '^scan-enable: FAIL .*slew' \
    "$out/fault_slew.log") of 2 corners over"
else
  echo "scan-enable: FAIL fault SLEW_LIMIT_PS=$fault_slew was not caught (exit $fault, see $out/fault_slew.log)"
  failed=$((failed + 1))
fi
echo "scan-enable: took $(( $(date +%s) - start )) s"
echo "scan-enable: $checks checks, $failed failed"
[ "$failed" -eq 0 ]
