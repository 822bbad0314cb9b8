#!/usr/bin/env bash
# Pin tables and floorplan drawing from the final databases

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "pins: FAIL $*"
  exit 1
}

# Name both databases from the run table before anything is written
top_dir=${TOP_DIR:-build/flow/hre}
slice_dir=${SLICE_DIR:-build/flow/hre_slice}
runs=$(python3 handoff/run_table.py --table "${RUN_TABLE:-runs/final_databases.tsv}" find \
  --top-netlist $top_dir/final.v --slice-netlist $slice_dir/final.v \
  ${TOP_RUN:+--top-run "$TOP_RUN"} ${SLICE_RUN:+--slice-run "$SLICE_RUN"}) \
  || fail "the run table refuses these databases"
read -r top_run slice_run <<< "$runs"

# Write the table and the geometry of each level
out=build/pins
mkdir -p "$out" doc/pins doc/pictures
for entry in "hre $top_run $top_dir" "hre_slice $slice_run $slice_dir"; do
  set -- $entry
  odb=$3/final.odb
  [ -f "$odb" ] || fail "$odb does not exist; build it with make signoff"
  env ODB="$odb" TABLE="$out/$1_pins.csv" GEOMETRY="$out/$1.tsv" RUN="$2" \
    timeout 300 openroad -no_init -no_splash -exit -threads 1 handoff/layout_dump.tcl > "$out/$1.log" 2>&1 \
    || { tail -5 "$out/$1.log"; fail "could not read $odb, see $out/$1.log"; }
  grep '^pins:' "$out/$1.log"
  cp "$out/$1_pins.csv" "doc/pins/$1_pins.csv"
done

# Draw the floorplan
python3 handoff/floorplan_drawing.py --top "$out/hre.tsv" --slice "$out/hre_slice.tsv" --config signoff/hre.toml \
  --runs "run $top_run with slice run $slice_run" --out doc/pictures/hre_floorplan.svg \
  || fail "the floorplan drawing failed"
echo "pins: wrote doc/pins/hre_pins.csv, doc/pins/hre_slice_pins.csv and doc/pictures/hre_floorplan.svg"
