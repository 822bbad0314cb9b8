#!/usr/bin/env bash
# Routing rounds of the ECO's changed nets in the whole slice

set -u
cd "$(dirname "$0")/../.."
out=$OUT_DIR
rounds=6

# Start from the kept nets that DRT-1231 named in earlier runs of this stage, so that a run does not
# spend a round of about 40 minutes on each; the rounds add any new one
grep -v '^#' eco/echo_ttl/route_release.txt | grep . > "$out/eco_released_nets.txt"
for round in $(seq 1 $rounds); do
  echo "eco: routing round $round, $(grep -c . "$out/eco_released_nets.txt") kept nets released"
  rm -f "$out/eco_release_next.txt" "$out/eco_routed.odb"
  env ROUND=$round ROUTE_LOG="$out/logs/eco_route_$round.log" openroad -no_init -no_splash -exit -threads "$NUM_THREADS" eco/echo_ttl/slice_eco_route.tcl \
    > "$out/logs/eco_route_$round.log" 2>&1
  code=$?
  grep '^eco:' "$out/logs/eco_route_$round.log"
  if [ $code -eq 0 ] && [ -s "$out/eco_routed.odb" ]; then
    exit 0
  fi

  # A DRT-1231 that the session did not catch names the pin in the log
  if ! grep -q . "$out/eco_release_next.txt" 2>/dev/null && grep -q 'DRT-1231' "$out/logs/eco_route_$round.log"; then
    grep 'DRT-1231' "$out/logs/eco_route_$round.log" | head -1
    echo "eco: the session did not name the net of that DRT-1231"
  fi
  if ! grep -q . "$out/eco_release_next.txt" 2>/dev/null; then
    tail -20 "$out/logs/eco_route_$round.log"
    echo "eco: routing round $round failed with code $code, see $out/logs/eco_route_$round.log"
    exit 1
  fi

  # Release the kept nets that had no access point, from the start of the next round
  sort -u "$out/eco_released_nets.txt" "$out/eco_release_next.txt" > "$out/eco_released_nets.new"
  mv "$out/eco_released_nets.new" "$out/eco_released_nets.txt"
done
echo "eco: DRT-1231 after $rounds routing rounds"
exit 1
