#!/usr/bin/env bash
# Murphi model check
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=2
limit=300
failures=0

mkdir -p "$work"
command -v rumur > /dev/null || { echo "FAIL: rumur is not installed (apt package rumur)"; exit 1; }

# Build one variant: model, name, then sed expressions for its switches
build() {
  local model=$1 name=$2
  shift 2
  local source=$work/$name.m
  if [ $# -gt 0 ]; then
    sed "$@" "$here/$model.m" > "$source"
  else
    cp "$here/$model.m" "$source"
  fi
  if [ $# -gt 0 ] && cmp -s "$here/$model.m" "$source"; then
    echo "FAIL: $name: the switch patch changed nothing"
    return 1
  fi
  rumur --quiet --threads $threads --output "$work/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 1
}

# Run one variant and print its figures
check() {
  local name=$1
  local start=$(date +%s)
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  local seconds=$(( $(date +%s) - start ))
  local figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "  $name: exit $status, ${figures:-no figures}, ${seconds} s wall"
  if [ $status -eq 124 ]; then
    echo "FAIL: $name ran past $limit s"
  fi
}

# Expect a clean run
expect_pass() {
  local model=$1 name=$2
  shift 2
  echo "model $name: building"
  if ! build "$model" "$name" "$@"; then
    echo "FAIL: $name did not build"
    failures=$((failures + 1))
    return
  fi
  echo "model $name: checking"
  check "$name"
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    echo "FAIL: $name reported an error (see $work/$name.log)"
    grep -E 'failed|error' "$work/$name.log" | head -5
    failures=$((failures + 1))
  else
    echo "PASS: $name"
  fi
}

# Expect a broken variant to fail with one message
expect_fail() {
  local model=$1 name=$2 message=$3
  shift 3
  echo "model $name: building broken variant"
  if ! build "$model" "$name" "$@"; then
    echo "FAIL: $name did not build"
    failures=$((failures + 1))
    return
  fi
  echo "model $name: checking, expecting \"$message\""
  check "$name"
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$message" "$work/$name.log"; then
    echo "PASS: $name failed as expected"
  else
    echo "FAIL: $name did not fail with \"$message\" (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# Move protocol
expect_pass move_protocol move_protocol
expect_pass move_protocol move_protocol_engine_first \
  -e 's/ENGINE_FIRST: false/ENGINE_FIRST: true/'
expect_fail move_protocol move_protocol_forward_moves 'invariant "present key findable" failed' \
  -e 's/FORWARD_MOVES: false/FORWARD_MOVES: true/'
expect_fail move_protocol move_protocol_early_done 'invariant "present key findable" failed' \
  -e 's/EARLY_DONE: false/EARLY_DONE: true/'
expect_fail move_protocol move_protocol_start_only_window 'present key missed' \
  -e 's/START_ONLY_WINDOW: false/START_ONLY_WINDOW: true/'

# Bank pipeline
expect_pass bank_pipeline bank_pipeline
expect_fail bank_pipeline bank_pipeline_reread_banks 'present key not verified' \
  -e 's/REREAD_BANKS: false/REREAD_BANKS: true/'
expect_fail bank_pipeline bank_pipeline_no_write_stall 'invariant "engine writes land" failed' \
  -e 's/NO_WRITE_STALL: false/NO_WRITE_STALL: true/'
expect_fail bank_pipeline bank_pipeline_late_merge 'invariant "engine writes land" failed' \
  -e 's/LATE_MERGE: false/LATE_MERGE: true/'

if [ $failures -ne 0 ]; then
  echo "MODEL FAIL: $failures check(s) failed"
  exit 1
fi
echo "MODEL PASS"
