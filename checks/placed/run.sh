#!/usr/bin/env bash
# Placed design gate for one level: LEVEL=hre_slice ODB=... bash checks/placed/run.sh
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-hre_slice}
odb=${ODB:-build/flow/$level/place.odb}
out=build/checks/placed/$level
mkdir -p "$out"
for fault in unconstrained unmatched supply macro; do mkdir -p "$out/fault-$fault"; done
if [ ! -f "$odb" ]; then
  echo "placed-check: FAIL $odb does not exist"
  exit 1
fi
case $level in
  hre_slice) macros="fakeram_256x64 fakeram_256x128 fakeram7_64x256"; views="" ;;
  hre) macros=""; views=build/flow/hre_slice ;;
  *) echo "placed-check: FAIL unknown level $level"; exit 1 ;;
esac

# Run each mode and read the log for constraints that match nothing
status=0
for mode in func shift; do
  echo "placed-check: $level $mode on $odb"
  log=$out/$mode.log
  if ! env FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VT_LIST="LVT RVT SLVT" NUM_THREADS=4 \
      MACROS="$macros" SLICE_VIEWS="$views" ODB="$odb" SDC=constraints/$level.sdc MODE=$mode REPORT_DIR=$out \
      openroad -no_init -no_splash -exit checks/placed/placed_design.tcl > "$log" 2>&1; then
    status=1
  fi
  grep -E '^placed-check:' "$log" || true
  if grep -nE '(Warning:|\[WARNING [A-Z]+-[0-9]+\]) .*(not found|matched no|no objects|no valid objects|is not a)|^Error|\[ERROR' "$log" | head -10 | grep -q .; then
    echo "placed-check: FAIL constraints in $mode: unmatched or rejected lines:"
    grep -nE '(Warning:|\[WARNING [A-Z]+-[0-9]+\]) .*(not found|matched no|no objects|no valid objects|is not a)|^Error|\[ERROR' "$log" | head -10
    status=1
  else
    echo "placed-check: pass constraints in $mode: every SDC line matched"
  fi
done

# Show that each check fails on its fault, in func
for fault in unconstrained unmatched supply macro; do
  log=$out/fault-$fault.log
  env FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 VT_LIST="LVT RVT SLVT" NUM_THREADS=4 \
    MACROS="$macros" SLICE_VIEWS="$views" ODB="$odb" SDC=constraints/$level.sdc MODE=func REPORT_DIR=$out/fault-$fault \
    FAULT=$fault openroad -no_init -no_splash -exit checks/placed/placed_design.tcl > "$log" 2>&1 && code=0 || code=$?
  unmatched=$(grep -cE '(Warning:|\[WARNING [A-Z]+-[0-9]+\]) .*(not found|matched no|no objects|no valid objects|is not a)' "$log" || true)
  if [ $code -ne 0 ] && grep -q '^placed-check: FAIL' "$log"; then
    echo "placed-check: fault $fault caught: $(grep '^placed-check: FAIL' "$log" | head -1 | cut -c15-)"
  elif [ "$fault" = unmatched ] && [ "$unmatched" -gt 0 ]; then
    echo "placed-check: fault $fault caught: $unmatched unmatched lines in the log"
  else
    echo "placed-check: FAIL fault $fault was not caught"
    status=1
  fi
done
exit $status
