#!/usr/bin/env bash
# Hold cells by stage and cause

set -u
cd "$(dirname "$0")/../.."

level=${LEVEL:-hre_slice}
flow_build=${FLOW_BUILD:-build/flow}
build=$flow_build/$level
out=${OUT:-build/checks/hold_cells/$level}
slice_views=${SLICE_VIEWS:-$flow_build/hre_slice/abstract}
platform=${FLOW_HOME:-}/platforms/asap7
check=checks/hold_cells

fail() {
  echo "hold-cells: FAIL $*"
  echo "hold-cells: 1 checks, 1 failed"
  exit 1
}

# Pick the level's stages and targets
# The targets are release 1.4's: 2,000 hold cells in a slice, 1,000 in the top and 600 of those on the
# stream inputs.
case $level in
  hre_slice)
    stages=${STAGES:-place cts grt route final}
    limit=${LIMIT:-2000}
    stream_limit=none
    macros="fakeram_256x64 fakeram_256x128 fakeram7_64x256"
    ;;
  hre)
    stages=${STAGES:-place cts grt route eco_repair eco final}
    limit=${LIMIT:-1000}
    stream_limit=${STREAM_LIMIT:-600}
    macros=""
    ;;
  *)
    fail "unknown LEVEL $level, use hre_slice or hre"
    ;;
esac

# Find the tools and inputs
for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
[ "${stages##* }" = final ] || fail "the last stage must be final, not ${stages##* }"
for stage in $stages; do
  [ -f "$build/$stage.odb" ] || fail "missing stage database $build/$stage.odb"
done
if [ "$level" = hre ]; then
  for file in "$slice_views/hre_slice.lef" "$slice_views/hre_slice_FF.lib"; do
    [ -f "$file" ] || fail "missing slice view $file"
  done
fi
mkdir -p "$out"
echo "hold-cells: $level from $build, stages $stages"

# List the hold cells of every stage database
for stage in $stages; do
  rm -f "$out/stage_$stage.txt"
  env ODB="$build/$stage.odb" STAGE="$stage" REPORT="$out/stage_$stage.txt" \
    timeout 600 openroad -no_init -no_splash -exit -threads 1 $check/stage_cells.tcl > "$out/stage_$stage.log" 2>&1 \
    || fail "listing $stage failed, see $out/stage_$stage.log"
  grep -E '^hold-cells:' "$out/stage_$stage.log"
done

# Follow every final hold cell to its start and end points
rm -f "$out/causes.txt"
env LEVEL="$level" FLOW_DIR=flow PLATFORM_DIR="$platform" VT_LIST="LVT RVT SLVT" NUM_THREADS=1 MACROS="$macros" \
  SLICE_VIEWS="$slice_views" ODB="$build/final.odb" REPORT="$out/causes.txt" \
  timeout 1200 openroad -no_init -no_splash -exit -threads 1 $check/causes.tcl > "$out/causes.log" 2>&1
code=$?
grep -E '^hold-cells:' "$out/causes.log"
if [ $code -ne 0 ] || [ ! -f "$out/causes.txt" ]; then
  grep -E '^(Error|\[ERROR)' "$out/causes.log" | tail -5 | sed 's/^/    /'
  fail "the fan-in and fan-out session stopped with exit $code, see $out/causes.log"
fi

# Judge the counts and write the report
stage_files=()
for stage in $stages; do
  stage_files+=("$stage=$out/stage_$stage.txt")
done
python3 $check/hold_cells.py --level "$level" --limit "$limit" --stream-limit "$stream_limit" \
  --stages "${stage_files[@]}" --causes "$out/causes.txt" --cells "$out/cells.tsv" | tee "$out/report.txt"
code=${PIPESTATUS[0]}
if ! grep -qE '^hold-cells: [0-9]+ checks, [0-9]+ failed$' "$out/report.txt" || [ "$code" -gt 1 ]; then
  fail "the verdict could not be read (exit $code)"
fi
exit "$code"
