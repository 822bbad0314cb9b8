#!/usr/bin/env bash
# Mutants of the echo_ttl logic

set -u -o pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=$root/${MUTANTS_OUT:-build/eco/echo_ttl/mutants}
src=$out/src
parallel=4
threads=2
runs=$'+test=frames +case=echo_ttl\n+test=frames\n+test=workload'
start=$EPOCHREALTIME

# Mutants of the ECO's new lines in reply_rewrite.sv, or those named in MUTANTS
mutants=(ttl_bit0 ttl_bit1 ttl_bit2 ttl_bit3 ttl_bit4 ttl_bit5 ttl_bit6 ttl_bit7 single_fold no_fold carry_dropped
  old_checksum_uncomplemented ttl_word_uncomplemented protocol_from_byte28 ttl_from_byte27 ttl_from_byte25
  checksum_lanes_swapped hop_limit_lane10 echo_arms_swapped ttl_in_beat2)
if [ -n "${MUTANTS:-}" ]; then
  read -r -a mutants <<< "$MUTANTS"
fi

# Describe a mutant
describe() {
  case $1 in
    ttl_bit[0-7]) echo "REPLY_TTL $((64 ^ (1 << ${1#ttl_bit}))), bit ${1#ttl_bit} of 64 flipped" ;;
    single_fold) echo "one fold of header_sum, its carry lost" ;;
    no_fold) echo "no fold, header_checksum = ~header_sum[15:0]" ;;
    carry_dropped) echo "carry bit 17 of header_sum dropped" ;;
    old_checksum_uncomplemented) echo "~ dropped on the old checksum" ;;
    ttl_word_uncomplemented) echo "~ dropped on ttl_word" ;;
    protocol_from_byte28) echo "protocol of ttl_word from byte 28" ;;
    ttl_from_byte27) echo "TTL of ttl_word from byte 27" ;;
    ttl_from_byte25) echo "TTL of ttl_word from byte 25" ;;
    checksum_lanes_swapped) echo "lanes 12 and 13 swapped" ;;
    hop_limit_lane10) echo "hop limit written to lane 10" ;;
    echo_arms_swapped) echo "TASK_ECHO4 and TASK_ECHO6 lines swapped" ;;
    ttl_in_beat2) echo "TTL written in beat 2" ;;
  esac
}

# Replace text that must occur exactly once
substitute() {
  "${PYTHON:-/usr/bin/python3}" - "$@" <<'EOF'
import sys

path, old, new = sys.argv[1:]
with open(path) as handle:
    text = handle.read()
count = text.count(old)
if count != 1:
    sys.exit("mutants: substitution matches %d times in %s: %r" % (count, path, old))
with open(path, "w") as handle:
    handle.write(text.replace(old, new))
EOF
}

# Apply one mutant to a copy of reply_rewrite.sv
mutate() {
  local name=$1
  local file=$2
  local fold="{1'b0, header_sum[15:0]} + {15'd0, header_sum[17:16]}"
  local pad='            '
  case $name in
    none) ;;
    ttl_bit[0-7])
      substitute "$file" "REPLY_TTL = 8'd64;" "REPLY_TTL = 8'd$((64 ^ (1 << ${name#ttl_bit})));"
      ;;
    single_fold) substitute "$file" "~fold17($fold)" "~16'($fold)" ;;
    no_fold) substitute "$file" "~fold17($fold)" "~header_sum[15:0]" ;;
    carry_dropped) substitute "$file" "{15'd0, header_sum[17:16]}" "{16'd0, header_sum[16]}" ;;
    old_checksum_uncomplemented)
      substitute "$file" "{2'd0, ~{head_byte[28], head_byte[29]}}" "{2'd0, {head_byte[28], head_byte[29]}}"
      ;;
    ttl_word_uncomplemented) substitute "$file" "{2'd0, ~ttl_word}" "{2'd0, ttl_word}" ;;
    # Change the protocol in ttl_word alone. The same wrong byte in both words would be an equivalent mutant,
    # because the protocol cancels in ~m + m'.
    protocol_from_byte28)
      substitute "$file" "ttl_word = {head_byte[26], head_byte[27]};" "ttl_word = {head_byte[26], head_byte[28]};"
      ;;
    ttl_from_byte27)
      substitute "$file" "ttl_word = {head_byte[26], head_byte[27]};" "ttl_word = {head_byte[27], head_byte[27]};"
      ;;
    ttl_from_byte25)
      substitute "$file" "ttl_word = {head_byte[26], head_byte[27]};" "ttl_word = {head_byte[25], head_byte[27]};"
      ;;
    checksum_lanes_swapped)
      substitute "$file" "out_byte[12] = header_checksum[15:8];"$'\n'"${pad}out_byte[13] = header_checksum[7:0];" \
        "out_byte[12] = header_checksum[7:0];"$'\n'"${pad}out_byte[13] = header_checksum[15:8];"
      ;;
    # Note that the copy loop after it overwrites lane 10, so the reply keeps the request's hop limit
    hop_limit_lane10) substitute "$file" "out_byte[9] = REPLY_TTL;" "out_byte[10] = REPLY_TTL;" ;;
    echo_arms_swapped)
      substitute "$file" "TASK_ECHO6: begin"$'\n'"${pad}out_byte[9] = REPLY_TTL;" \
        "TASK_ECHO6: begin"$'\n'"${pad}out_byte[10] = REPLY_TTL;"$'\n'"${pad}out_byte[12] = header_checksum[15:8];"$'\n'"${pad}out_byte[13] = header_checksum[7:0];" &&
      substitute "$file" "TASK_ECHO4: begin"$'\n'"${pad}out_byte[10] = REPLY_TTL;"$'\n'"${pad}out_byte[12] = header_checksum[15:8];"$'\n'"${pad}out_byte[13] = header_checksum[7:0];" \
        "TASK_ECHO4: begin"$'\n'"${pad}out_byte[9] = REPLY_TTL;"
      ;;
    ttl_in_beat2)
      substitute "$file" "${pad}out_byte[10] = REPLY_TTL;"$'\n' "" &&
      substitute "$file" "out_byte[6] = 8'd0;" "out_byte[6] = 8'd0;"$'\n'"${pad}out_byte[10] = REPLY_TTL;"
      ;;
    *)
      echo "mutants: no mutant named $name" >&2
      return 1
      ;;
  esac
}

# Build the bench on one mutant and run it, leaving a one-line result
check() {
  local name=$1
  local folder=$out/$name
  local result=$folder/result
  local design
  local file
  local run
  local log
  local failed=()
  local missing=()
  local first=""
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$src"/rtl/*.sv "$folder/rtl/"

  # Change the copy, and stop if the change did not take
  if ! mutate "$name" "$folder/rtl/reply_rewrite.sv" 2> "$folder/mutate.log"; then
    sed 's/^/    /' "$folder/mutate.log"
    echo "NO MUTANT||$(head -1 "$folder/mutate.log")" > "$result"
    return
  fi
  if [ "$name" != none ]; then
    if cmp -s "$src/rtl/reply_rewrite.sv" "$folder/rtl/reply_rewrite.sv"; then
      echo "NO MUTANT||the copy equals the patched RTL" > "$result"
      return
    fi
    diff "$src/rtl/reply_rewrite.sv" "$folder/rtl/reply_rewrite.sv" > "$folder/change.diff"
  fi

  # Build as sign-off does, without the slice probe
  design=("$folder/rtl/hre_pkg.sv")
  for file in "$folder"/rtl/*.sv; do
    [ "$file" = "$folder/rtl/hre_pkg.sv" ] || design+=("$file")
  done
  design+=("$src"/sim/fakeram_256x64.v "$src"/sim/fakeram_256x128.v "$src"/sim/fakeram7_64x256.v
    "$src"/sim/ICGx1_ASAP7_75t_R.v)
  (cd "$src" && PROBE=0 RTL_FILES="${design[*]}" TB_OUT="$folder" TB_RUNS="$runs" TB_JOBS=$threads \
    CASES=tests/cases bash tb/run.sh) > "$folder/run.log" 2>&1
  if ! grep -q '^run.sh: built' "$folder/run.log"; then
    echo "NO BUILD||$(grep -m 1 '%Error' "$folder/build.log")" > "$result"
    return
  fi

  # Judge every run, and keep the first error of the first failing one
  while IFS= read -r run; do
    run=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log=$folder/run.$run.log
    if grep -q -E "^run.sh: \[[0-9]+/[0-9]+\] $run +PASS" "$folder/run.log"; then
      continue
    fi
    if ! grep -q -E "^run.sh: \[[0-9]+/[0-9]+\] $run +FAIL" "$folder/run.log"; then
      missing+=("$run")
      continue
    fi
    failed+=("$run")
    [ -n "$first" ] || first=$(awk '/ case [a-z0-9_]+: reset/ { name = $4 }
      /^ERROR|BENCH FAIL|%Error|%Fatal/ { print name " " $0; exit }' "$log")
    [ -n "$first" ] || first="$(tail -1 "$log")"
  done <<< "$runs"
  if [ ${#missing[@]} -ne 0 ]; then
    echo "NOT RUN|${missing[*]}|see $folder/run.log" > "$result"
  elif [ ${#failed[@]} -eq 0 ]; then
    echo "PASS||" > "$result"
  else
    echo "FAIL|$(printf '%s; ' "${failed[@]}" | sed 's/; $//')|$first" > "$result"
  fi
}

# Copy the design with the ECO applied
echo "mutants: patched copy in $src"
if ! bash eco/apply.sh echo_ttl "$src" | sed 's/^/    /'; then
  echo "mutants: FAIL, the ECO does not apply"
  exit 1
fi
if [ ! -f "$src/tests/cases/echo_ttl/tx0.hex" ]; then
  echo "mutants: FAIL, the patched copy has no echo_ttl case"
  exit 1
fi

# Check the patched copy without a mutant
echo "mutants: patched RTL, no mutant"
check none
verdict="NO RESULT"
failed=""
first=""
[ -f "$out/none/result" ] && IFS='|' read -r verdict failed first < "$out/none/result"
grep -E '^run.sh: (\[|built)' "$out/none/run.log" | sed 's/^run.sh: /    /'
if [ "$verdict" != PASS ]; then
  echo "mutants: FAIL, the patched RTL does not pass ($verdict${failed:+ in $failed}): $first"
  echo "    see $out/none/run.log"
  exit 1
fi

# Check the mutants, four at a time
echo "mutants: ${#mutants[@]} mutants, $parallel at a time"
for name in "${mutants[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
    wait -n
  done
  (
    check "$name"
    verdict="NO RESULT"
    failed=""
    [ -f "$out/$name/result" ] && IFS='|' read -r verdict failed first < "$out/$name/result"
    echo "mutants: $name done, $verdict${failed:+ in $failed}"
  ) &
done
wait

# Report every mutant
echo
printf '%-28s %-44s %-9s %-54s %s\n' mutant change verdict "failing runs" "first error"
caught=0
survived=()
broken=()
for name in "${mutants[@]}"; do
  verdict="NO RESULT"
  failed=""
  first=""
  [ -f "$out/$name/result" ] && IFS='|' read -r verdict failed first < "$out/$name/result"
  case $verdict in
    FAIL)
      status=caught
      caught=$((caught + 1))
      ;;
    PASS)
      status=SURVIVED
      survived+=("$name")
      ;;
    *)
      status=$verdict
      broken+=("$name")
      ;;
  esac
  printf '%-28s %-44s %-9s %-54s %s\n' "$name" "$(describe "$name")" "$status" "${failed:--}" "${first:--}"
  if [ "$status" != caught ]; then
    sed 's/^/    /' "$out/$name/change.diff" 2> /dev/null
  fi
done
echo
echo "mutants: wall time $(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.0f", b - a }') s"

if [ ${#broken[@]} -ne 0 ] || [ ${#survived[@]} -ne 0 ]; then
  [ ${#survived[@]} -eq 0 ] || echo "mutants: survived: ${survived[*]}"
  [ ${#broken[@]} -eq 0 ] || echo "mutants: no result for ${broken[*]}"
  echo "mutants: FAIL, $caught of ${#mutants[@]} caught"
  exit 1
fi
echo "mutants: PASS, all ${#mutants[@]} caught"
