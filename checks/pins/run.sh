#!/usr/bin/env bash
# Pin edges and order of the top and the slice, and the swapped-pin faults that must fail

set -uo pipefail
cd "$(dirname "$0")/../.."

top_odb=${TOP_ODB:-build/flow/hre/final.odb}
slice_odb=${SLICE_ODB:-build/flow/hre_slice/final.odb}
faults=${FAULTS:-1}
out=build/checks/pins
mkdir -p "$out"

fail() {
  echo "pins-check: FAIL $*"
  echo "pins-check: 1 checks, 1 failed"
  exit 1
}

# Find the tools and the databases
for tool in openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$top_odb" "$slice_odb"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# Dump the pins and blocks of one database, with two pins swapped for a fault case
dump() {
  local name=$1 odb=$2 swap=${3:-}
  rm -f "$out/$name.tsv"
  env ODB="$odb" TABLE="$out/$name.csv" GEOMETRY="$out/$name.tsv" RUN=check SWAP="$swap" \
    timeout 300 openroad -no_init -no_splash -exit -threads 1 handoff/layout_dump.tcl > "$out/$name.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$name.tsv" ]; then
    tail -5 "$out/$name.log"
    fail "could not dump $odb, see $out/$name.log"
  fi
  grep '^pins: fault' "$out/$name.log" | sed 's/^pins:/pins-check:/'
}

# Judge one pair of dumps; the verdict line must be there
judge() {
  local label=$1 top=$2 slice=$3
  python3 checks/pins/pin_order.py --label "$label" --top "$out/$top.tsv" --slice "$out/$slice.tsv" \
    > "$out/$label.log" 2>&1
  local code=$?
  if ! grep -qE "^pins-check: $label: [0-9]+ checks, [0-9]+ failed$" "$out/$label.log"; then
    tail -5 "$out/$label.log"
    echo "pins-check: FAIL $label gave no verdict (exit $code)"
    return 2
  fi
  return $code
}

# Check the layouts as built
echo "pins-check: top $top_odb, slice $slice_odb"
dump hre "$top_odb"
dump hre_slice "$slice_odb"
judge final hre hre_slice
status=$?
grep '^pins-check:' "$out/final.log"

# Show that a swapped pin on either level fails
failures=0
if [ "$faults" = 1 ]; then
  dump hre_swap "$top_odb" "rx1_tdata[5] rx2_tdata[5]"
  dump hre_slice_swap "$slice_odb" "mgmt_req_addr[3] scan_in[3]"
  for case in "fault_top hre_swap hre_slice" "fault_slice hre hre_slice_swap"; do
    set -- $case
    judge "$1" "$2" "$3"
    code=$?
    caught=$(grep '^pins-check: FAIL' "$out/$1.log" | head -1)
    if [ $code -eq 1 ] && [ -n "$caught" ]; then
      echo "pins-check: $1 caught: ${caught#pins-check: FAIL $1: }"
      echo "pins-check: $1: $(grep -cE '^pins-check: FAIL' "$out/$1.log") checks failed"
    else
      echo "pins-check: FAIL $1 was not caught (exit $code, see $out/$1.log)"
      failures=$((failures + 1))
    fi
  done
fi

# Sum up the layouts' checks and the fault cases
verdict=$(grep -E '^pins-check: final: [0-9]+ checks, [0-9]+ failed$' "$out/final.log")
checks=$(echo "$verdict" | sed -E 's/.* ([0-9]+) checks, ([0-9]+) failed$/\1/')
failed=$(echo "$verdict" | sed -E 's/.* ([0-9]+) checks, ([0-9]+) failed$/\2/')
fault_checks=0
[ "$faults" = 1 ] && fault_checks=2
if [ $status -ne 0 ]; then
  echo "pins-check: FAIL the layouts, see $out/final.log"
fi
echo "pins-check: $((${checks:-0} + fault_checks)) checks, $((${failed:-1} + failures)) failed"
[ $status -eq 0 ] && [ $failures -eq 0 ]
