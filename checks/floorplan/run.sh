#!/usr/bin/env bash
# Floorplan and scan targets of one level, and the faults that each must catch
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-hre_slice}
odb=${ODB:-build/flow/$level/place.odb}
case $level in
  hre_slice) settings="flow/slice_floorplan.tcl flow/slice_place.tcl"; faults="macro_orient pin_side routing_layer" ;;
  hre) settings="flow/top_place.tcl"; faults="pin_side routing_layer keepout" ;;
  *) echo "floorplan-check: FAIL unknown level $level"; exit 1 ;;
esac
out=${OUT:-build/checks/floorplan}
mkdir -p "$out"
if [ ! -f "$odb" ]; then
  echo "floorplan-check: FAIL $odb does not exist"
  exit 1
fi

run() {
  LEVEL=$level ODB=$odb SETTINGS="$settings" FAULT=$1 \
    openroad -no_init -no_splash -exit checks/floorplan/floorplan_check.tcl > $out/$level-${1:-clean}.log 2>&1
}

# Check the design as built
echo "floorplan-check: $level on $odb"
run ""
status=$?
grep '^floorplan-check:' $out/$level-clean.log
if [ $status -ne 0 ]; then
  echo "floorplan-check: FAIL $level"
fi

# Show that each fault is caught
for fault in $faults; do
  if run $fault; then
    echo "floorplan-check: FAIL fault $fault was not caught"
    status=1
  elif grep -q "checks, [1-9][0-9]* failed" $out/$level-$fault.log; then
    caught=$(grep '^floorplan-check: FAIL' $out/$level-$fault.log | grep -vxF -f <(grep '^floorplan-check: FAIL' $out/$level-clean.log) | head -1)
    if [ -n "$caught" ]; then
      echo "floorplan-check: fault $fault caught: ${caught#floorplan-check: }"
    else
      echo "floorplan-check: FAIL fault $fault failed no check beyond the clean run's"
      status=1
    fi
  else
    echo "floorplan-check: FAIL fault $fault stopped the check without a verdict"
    status=1
  fi
done
exit $status
