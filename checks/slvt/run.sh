#!/usr/bin/env bash
# SLVT share check

set -u
cd "$(dirname "$0")/../.."

inputs=${INPUTS:-final}
limit=${LIMIT:-32}
out=${OUT:-build/checks/slvt/$inputs}

fail() {
  echo "slvt: FAIL $*"
  echo "slvt: 1 checks, 1 failed"
  exit 1
}

# Find the tools
command -v python3 > /dev/null || fail "python3 not found"
mkdir -p "$out"

# Pick the netlists
case $inputs in
  final)
    netlist_top=${NETLIST_TOP:-build/flow/hre/final.v}
    netlist_slice=${NETLIST_SLICE:-build/flow/hre_slice/final.v}
    ;;
  place)
    command -v openroad > /dev/null || fail "openroad not found"
    netlist_top=${NETLIST_TOP:-$out/hre.v}
    netlist_slice=${NETLIST_SLICE:-$out/hre_slice.v}
    for level in hre hre_slice; do
      odb=build/flow/$level/place.odb
      [ -f "$odb" ] || fail "$odb does not exist"
      echo "slvt: writing the netlist of $odb"
      env ODB="$odb" NETLIST="$out/$level.v" timeout 120 openroad -no_init -no_splash -exit -threads 1 \
        checks/slvt/placed_netlist.tcl > "$out/netlist_$level.log" 2>&1 || fail "write_verilog failed, see $out/netlist_$level.log"
    done
    ;;
  *)
    fail "INPUTS must be final or place, not $inputs"
    ;;
esac
for file in "$netlist_top" "$netlist_slice"; do
  [ -f "$file" ] || fail "missing netlist $file"
done

# Count the design against the limit
echo "slvt: top $netlist_top, slice $netlist_slice, limit $limit%"
python3 checks/slvt/slvt.py --netlist-top "$netlist_top" --netlist-slice "$netlist_slice" --limit "$limit" \
  | tee "$out/clean.log"
clean=${PIPESTATUS[0]}

# Show that a limit of 1% fails
python3 checks/slvt/slvt.py --netlist-top "$netlist_top" --netlist-slice "$netlist_slice" --limit 1 > "$out/fault_limit.log"
fault=$?
if [ $fault -eq 1 ] && grep -q "^slvt: FAIL .*over 1%" "$out/fault_limit.log"; then
  echo "slvt: fault LIMIT=1 caught: $(grep -c "^slvt: FAIL .*over 1%" "$out/fault_limit.log") of 3 shares over 1%"
  fault_failed=0
else
  echo "slvt: FAIL fault LIMIT=1 was not caught (exit $fault, see $out/fault_limit.log)"
  fault_failed=1
fi

# Sum up the clean case and the fault
summary=$(grep -E '^slvt: [0-9]+ checks, [0-9]+ failed$' "$out/clean.log" | tail -1)
checks=$(echo "$summary" | awk '{print $2}')
failed=$(echo "$summary" | awk '{print $4}')
if [ -z "$summary" ] || [ "$clean" -gt 1 ]; then
  echo "slvt: FAIL the count could not be read (exit $clean)"
  checks=${checks:-0}
  failed=$((${failed:-0} + 1))
fi
echo "slvt: $((checks + 1)) checks, $((failed + fault_failed)) failed"
[ $((failed + fault_failed)) -eq 0 ]
