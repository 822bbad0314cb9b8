#!/usr/bin/env bash
# Routing rounds of the ECO's changed nets

set -u
cd "$(dirname "$0")/../.."
out=$OUT_DIR
rounds=5

# Start with no held net released
: > "$out/eco_released_nets.txt"
for round in $(seq 1 $rounds); do
  echo "eco: routing round $round, $(grep -c . "$out/eco_released_nets.txt") held nets released"
  rm -f "$out/eco_release_next.txt" "$out/eco_scratch.def"
  env ROUND=$round openroad -no_init -no_splash -exit -threads "$NUM_THREADS" eco/echo_ttl/slice_eco_route.tcl \
    > "$out/logs/eco_route_$round.log" 2>&1
  code=$?
  grep '^eco:' "$out/logs/eco_route_$round.log"
  if [ $code -eq 0 ] && [ -s "$out/eco_scratch.def" ]; then
    exit 0
  fi
  if [ $code -ne 3 ] || ! grep -q . "$out/eco_release_next.txt"; then
    tail -20 "$out/logs/eco_route_$round.log"
    echo "eco: routing round $round failed, see $out/logs/eco_route_$round.log"
    exit 1
  fi

  # Release the held nets that met the changed ones
  sort -u "$out/eco_released_nets.txt" "$out/eco_release_next.txt" > "$out/eco_released_nets.new"
  mv "$out/eco_released_nets.new" "$out/eco_released_nets.txt"
done
echo "eco: violations left after $rounds routing rounds"
exit 1
