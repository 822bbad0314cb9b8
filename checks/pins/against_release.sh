#!/usr/bin/env bash
# Pins and outline against an earlier release

set -uo pipefail
cd "$(dirname "$0")/../.."

release=${RELEASE_TAG:-v1.1}
# Slice outline of release 1.1 (run S8), die and core in um
outline=${OUTLINE:-"die 0.000 0.000 140.832 211.680 core 0.864 2.160 139.968 209.520"}
out=build/checks/pins-release
mkdir -p "$out"

fail() {
  echo "pins-release: FAIL $*"
  exit 1
}

# Find the tools, the databases and the release's tables
command -v openroad > /dev/null || fail "openroad not found"
git rev-parse --verify -q "$release^{commit}" > /dev/null || fail "no tag $release in this checkout"
declare -A odbs=([hre]=${TOP_ODB:-build/flow/hre/final.odb} [hre_slice]=${SLICE_ODB:-build/flow/hre_slice/final.odb})
for level in hre hre_slice; do
  [ -f "${odbs[$level]}" ] || fail "${odbs[$level]} does not exist"
  git show "$release:doc/pins/${level}_pins.csv" > "$out/${level}_$release.csv" 2> /dev/null \
    || fail "$release has no doc/pins/${level}_pins.csv"
done

# Dump the pins and geometry of each level as built
for level in hre hre_slice; do
  env ODB="${odbs[$level]}" TABLE="$out/$level.csv" GEOMETRY="$out/$level.tsv" RUN=check \
    timeout 300 openroad -no_init -no_splash -exit -threads 1 handoff/layout_dump.tcl > "$out/$level.log" 2>&1
  [ -s "$out/$level.csv" ] && [ -s "$out/$level.tsv" ] || fail "could not dump ${odbs[$level]}, see $out/$level.log"
done

# Compare a table's rows, in order, and the slice's outline
compare() {
  local label=$1 level=$2 reference=$3 geometry=$4 expected=$5 rows differ found
  rows=$(grep -vc '^#' "$reference")
  differ=$(diff <(grep -v '^#' "$reference") <(grep -v '^#' "$out/$level.csv") | grep -c '^[<>]')
  if [ "$differ" -ne 0 ]; then
    echo "pins-release: FAIL $label: $level has $differ table lines that differ from $release's $rows"
    return 1
  fi
  echo "pins-release: $label: $level equals $release's table, $((rows - 1)) pins in the same order"
  if [ "$level" = hre_slice ]; then
    found=$(awk '$1 == "die" || $1 == "core"' "$geometry" | tr '\t\n' '  ' | sed 's/ *$//')
    if [ "$found" != "$expected" ]; then
      echo "pins-release: FAIL $label: slice outline '$found', $release had '$expected'"
      return 1
    fi
    echo "pins-release: $label: slice outline equals $release's ($expected)"
  fi
}

status=0
for level in hre hre_slice; do
  compare layout "$level" "$out/${level}_$release.csv" "$out/$level.tsv" "$outline" || status=1
done

# Show that a moved pin and another outline fail
awk -F, 'BEGIN { OFS = "," } !/^#/ && ++n == 3 { saved = $0; next } !/^#/ && n == 4 { print; print saved; next } { print }' \
  "$out/hre_slice_$release.csv" > "$out/hre_slice_swapped.csv"
if compare fault_order hre_slice "$out/hre_slice_swapped.csv" "$out/hre_slice.tsv" "$outline" > "$out/fault_order.log"; then
  echo "pins-release: FAIL two swapped rows were not caught"
  status=1
else
  echo "pins-release: fault_order caught: $(grep FAIL "$out/fault_order.log" | sed 's/.*fault_order: //')"
fi
if compare fault_outline hre_slice "$out/hre_slice_$release.csv" "$out/hre_slice.tsv" "${outline/211.680/211.896}" \
    > "$out/fault_outline.log"; then
  echo "pins-release: FAIL a taller outline was not caught"
  status=1
else
  echo "pins-release: fault_outline caught: $(grep FAIL "$out/fault_outline.log" | sed 's/.*fault_outline: //')"
fi

[ $status -eq 0 ] && echo "pins-release: pass" || echo "pins-release: FAIL"
exit $status
