#!/usr/bin/env bash
# Hand-off folder from the final databases

set -uo pipefail
cd "$(dirname "$0")/.."

budget_table=${BUDGET_TABLE:-}
platform=${FLOW_HOME:-}/platforms/asap7
python_klayout=${PYTHON_EXE:-python3}
top=${TOP_DIR:-build/flow/hre}
slice=${SLICE_DIR:-build/flow/hre_slice}
top_gds=${TOP_GDS:-$top/final.gds}
manifest=${MANIFEST:-doc/handoff_manifest.txt}
run_table=${RUN_TABLE:-runs/final_databases.tsv}
views=$slice/abstract
out=${HANDOFF_DIR:-build/handoff}
work=$out-work
sources=$work/sources.tsv
start=$(date +%s)

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

progress() {
  echo "handoff: $(( $(date +%s) - start )) s: $*"
}

# Note the commit before anything is written
commit=$(git rev-parse HEAD) || fail "not in a git checkout"
if [ -n "$(git status --porcelain --untracked-files=normal)" ]; then
  commit="$commit with uncommitted changes"
fi

# Find the tools and the inputs
for tool in openroad python3 "$python_klayout" sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
for file in $top/final.{odb,v,spef} $top_gds $slice/final.{odb,v,spef,gds} $views/hre_slice.lef \
    $slice/reports/scan_chains_cts.txt $top/reports/scan_chains.txt doc/pins/hre_pins.csv doc/pins/hre_slice_pins.csv \
    doc/pictures/hre_floorplan.svg constraints/hre.sdc constraints/hre_slice.sdc /opt/signoff/sdc.tcl; do
  [ -f "$file" ] || fail "missing input $file"
done
slice_libs=($(ls $views/hre_slice_*.lib 2> /dev/null))
[ ${#slice_libs[@]} -gt 0 ] || fail "no slice Liberty in $views"

# Pick the slice model of each mode and corner, a model of the mode where the views folder has one
slice_model() {
  local mode=$1 corner=$2 file
  for file in $views/hre_slice_${mode}_$corner.lib $views/hre_slice_${corner}_$mode.lib $views/hre_slice_$corner.lib; do
    if [ -f "$file" ]; then
      echo "$file"
      return
    fi
  done
}
for mode in func shift; do
  for corner in SS TT FF; do
    [ -n "$(slice_model $mode $corner)" ] || fail "no slice Liberty for $mode at $corner in $views"
  done
done

rm -rf "$out" "$work"
mkdir -p "$out/hre" "$out/hre_slice" "$out/budgets" "$out/runs" "$work"
: > "$sources"

# Record where a file came from: path in the folder, run, source
record() {
  printf '%s\t%s\t%s\n' "$1" "$2" "$3" >> "$sources"
}

# Copy the layouts with their dates zeroed
progress "copying the layout streams"
for level in hre hre_slice; do
  gds=$([ $level = hre ] && echo "$top_gds" || echo "$slice/final.gds")
  "$python_klayout" handoff/gds_copy.py "$gds" "$out/$level/$level.gds" \
    > "$work/gds_$level.log" 2>&1 || { cat "$work/gds_$level.log"; fail "could not copy $gds"; }
  sed 's/^/    /' "$work/gds_$level.log"
done

# Name both databases from the run table
# TOP_RUN and SLICE_RUN name nothing here. When set, they must agree with the table, so that a newer
# database is never packed under an older run's name.
runs=$(python3 handoff/run_table.py --table "$run_table" find --top-netlist $top/final.v --slice-netlist $slice/final.v \
  --top-layout "$out/hre/hre.gds" --slice-layout "$out/hre_slice/hre_slice.gds" \
  ${TOP_RUN:+--top-run "$TOP_RUN"} ${SLICE_RUN:+--slice-run "$SLICE_RUN"}) \
  || fail "the run table refuses these databases"
read -r top_run slice_run <<< "$runs"
echo "handoff: top run $top_run, slice run $slice_run, commit $commit"
record hre/hre.gds "$top_run" "$top_gds, dates zeroed"
record hre_slice/hre_slice.gds "$slice_run" "$slice/final.gds, dates zeroed"

# Refuse a budget table whose head names other runs
if [ -n "$budget_table" ] && [ -f "$budget_table" ]; then
  names=$(head -n 1 "$budget_table" | sed -n 's/.*(top \([^,]*\), slice \([^)]*\)).*/\1 \2/p')
  read -r named_top named_slice <<< "$names"
  for pair in "${named_top:-unnamed} $top_run" "${named_slice:-unnamed} $slice_run"; do
    read -r named found <<< "$pair"
    [ "$named" = unnamed ] || [ "$named" = "$found" ] \
      || fail "the budget table $budget_table names run $named, but the database is run $found's"
  done
fi

# Write the flat constraints of each level and mode, two sessions at a time
sdc_session() {
  local level=$1 mode=$2 odb=$3 spef=$4 models=""
  if [ $level = hre ]; then
    models="SS $(slice_model $mode SS) TT $(slice_model $mode TT) FF $(slice_model $mode FF)"
  fi
  env ODB="$odb" SPEF="$spef" PLATFORM_DIR="$platform" SLICE_MODELS="$models" MODE="$mode" \
    SDC=constraints/$level.sdc OUT="$out/$level/${level}_$mode.sdc" \
    timeout 1200 openroad -no_init -no_splash -exit -threads 1 handoff/write_sdc.tcl > "$work/sdc_${level}_$mode.log" 2>&1
}
progress "writing the flat constraints of both levels in func and shift"
sdc_session hre func $top/final.odb $top/final.spef &
first=$!
sdc_session hre_slice func $slice/final.odb $slice/final.spef &
second=$!
wait $second
sdc_session hre_slice shift $slice/final.odb $slice/final.spef &
second=$!
wait $first
sdc_session hre shift $top/final.odb $top/final.spef &
first=$!
wait $second
wait $first
for level in hre hre_slice; do
  run=$([ $level = hre ] && echo "$top_run" || echo "$slice_run")
  for mode in func shift; do
    file=$level/${level}_$mode.sdc
    if [ ! -s "$out/$file" ] || ! grep -q "^sdc: wrote" "$work/sdc_${level}_$mode.log"; then
      tail -5 "$work/sdc_${level}_$mode.log"
      fail "no flat constraints for $level in $mode, see $work/sdc_${level}_$mode.log"
    fi
    record "$file" "$run" "constraints/$level.sdc read on $([ $level = hre ] && echo $top || echo $slice)/final.odb"
  done
  cp constraints/$level.sdc "$out/$level/$level.sdc"
  record "$level/$level.sdc" - "constraints/$level.sdc"
done

# Copy the netlists
for level in hre hre_slice; do
  run=$([ $level = hre ] && echo "$top_run" || echo "$slice_run")
  folder=$([ $level = hre ] && echo "$top" || echo "$slice")
  cp $folder/final.v "$out/$level/$level.v"
  record "$level/$level.v" "$run" "$folder/final.v"
done

# Write the parasitics of each corner
# The kit has one extraction rule set, so the flow's one extraction serves every corner. Its date line
# is emptied so that the same layout gives the same file.
progress "writing the parasitics of each corner"
for level in hre hre_slice; do
  run=$([ $level = hre ] && echo "$top_run" || echo "$slice_run")
  folder=$([ $level = hre ] && echo "$top" || echo "$slice")
  for corner in SS TT FF; do
    sed '1,20s/^\*DATE ".*"$/*DATE ""/' $folder/final.spef > "$out/$level/${level}_$corner.spef"
    record "$level/${level}_$corner.spef" "$run" "$folder/final.spef, one rule set for every corner"
  done
done

# Copy the slice's abstract and timing models
for file in $views/hre_slice.lef "${slice_libs[@]}"; do
  cp "$file" "$out/hre_slice/"
  record "hre_slice/$(basename "$file")" "$slice_run" "$file"
done

# Describe the scan chains of each level
progress "tracing the scan chains of both levels"
cells=$platform/verilog/stdcell
macros=(--macro-model sim/fakeram_256x64.v --macro-model sim/fakeram_256x128.v --macro-model sim/fakeram7_64x256.v)
python3 handoff/scan_description.py --netlist $slice/final.v --top hre_slice --cells "$cells" "${macros[@]}" \
  --report hre_slice=$slice/reports/scan_chains_cts.txt --source "$slice/final.v (run $slice_run)" \
  --out "$out/hre_slice/hre_slice_scan.txt" > "$work/scan_hre_slice.log" 2>&1 &
first=$!
python3 handoff/scan_description.py --netlist $top/final.v --netlist $slice/final.v --top hre --cells "$cells" \
  "${macros[@]}" --report hre=$top/reports/scan_chains.txt --report hre_slice=$slice/reports/scan_chains_cts.txt \
  --source "$top/final.v (run $top_run) with $slice/final.v (run $slice_run)" \
  --out "$out/hre/hre_scan.txt" > "$work/scan_hre.log" 2>&1 &
second=$!
wait $first
code_slice=$?
wait $second
code_top=$?
cat "$work/scan_hre_slice.log" "$work/scan_hre.log" | grep -v '^scan-description: reading' | sed 's/^/    /'
[ $code_slice -eq 0 ] && [ $code_top -eq 0 ] || fail "a scan chain could not be traced"
record hre_slice/hre_slice_scan.txt "$slice_run" "$slice/final.v"
record hre/hre_scan.txt "$top_run+$slice_run" "$top/final.v with $slice/final.v"

# Copy the pin tables and the floorplan drawing
for level in hre hre_slice; do
  run=$([ $level = hre ] && echo "$top_run" || echo "$slice_run")
  cp doc/pins/${level}_pins.csv "$out/$level/"
  record "$level/${level}_pins.csv" "$run" "doc/pins/${level}_pins.csv from build/flow/$level/final.odb"
done
cp doc/pictures/hre_floorplan.svg "$out/hre/"
record hre/hre_floorplan.svg "$top_run+$slice_run" "doc/pictures/hre_floorplan.svg from both final databases"

# Copy the budget table, or leave its entry missing
budget_missing=0
if [ -n "$budget_table" ] && [ -f "$budget_table" ]; then
  cp "$budget_table" "$out/budgets/"
  record "budgets/$(basename "$budget_table")" "$top_run+$slice_run" "$budget_table"
else
  budget_missing=1
  record "budgets/MISSING" - "no budget table${budget_table:+ at $budget_table}; set BUDGET_TABLE"
fi

# Copy the run records
for file in runs/*; do
  cp "$file" "$out/runs/"
  record "runs/$(basename "$file")" - "$file"
done

# Write the manifest
progress "writing the manifest"
python3 handoff/manifest.py --root "$out" --sources "$sources" --commit "$commit" \
  --run "hre=$top_run" --run "hre_slice=$slice_run" --out "$out/MANIFEST.txt" || fail "the manifest could not be written"
cp "$out/MANIFEST.txt" "$manifest"
progress "wrote $out with $(grep -c '^[a-z]' "$out/MANIFEST.txt") entries, copied the manifest to $manifest"
if [ $budget_missing -eq 1 ]; then
  fail "the budget table is missing${budget_table:+ ($budget_table does not exist)}, so the hand-off is incomplete"
fi
echo "handoff: complete"
