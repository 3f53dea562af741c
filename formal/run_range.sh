#!/usr/bin/env bash
# Row term range proofs

set -u

formal_dir=$(cd "$(dirname "$0")" && pwd)
build=${1:-build/formal}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
errors=0
tasks=0

# Check the tools
for tool in sby yosys yices-smt2 z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool not found"
    exit 1
  fi
done

# Run one task and hold it to its expected result
# A good task must end in PASS by k-induction. A negative task must end in FAIL on the named assertion, so
# that a time-out, an undecided proof, an error or a failure elsewhere counts against the check.
run_task () {
  local sby_file=$1
  local task=$2
  local expected=$3
  local pattern=${4:-}
  local name=${sby_file%.sby}
  local directory=$build/${name}_$task
  local log=$build/${name}_$task.log
  local start=$SECONDS
  local status
  local location
  local assertion=""
  local verdict=ok

  tasks=$((tasks + 1))
  echo "formal: $name $task ... running, expecting $expected"
  (cd "$formal_dir" && sby -f --prefix "$build/$name" "$sby_file" "$task") > "$log" 2>&1
  status=$(awk 'NR == 1 {print $1}' "$directory/status" 2> /dev/null)
  status=${status:-ERROR}

  # Find the first failed assertion and its source line
  location=$(grep -o 'failed assertion .* at [^ ]* step [0-9]*' "$log" | head -1 | sed 's/.* at //')
  if [ -n "$location" ]; then
    local file=${location%%:*}
    local line=${location#*:}
    line=${line%%.*}
    assertion=$(sed -n "${line}p" "$directory/src/$file" 2> /dev/null | sed 's/^ *//')
  fi

  # Compare with the expected result
  if [ "$status" != "$expected" ]; then
    verdict=wrong
  elif [ "$expected" = PASS ] && ! grep -q 'successful proof by k-induction' "$log"; then
    verdict=wrong
  elif [ "$expected" = FAIL ] && [[ "$assertion" != *"$pattern"* ]]; then
    verdict=wrong
  fi

  if [ -n "$assertion" ]; then
    echo "formal: $name $task ... failed $assertion at step ${location#* step }"
  fi
  if [ "$verdict" = ok ]; then
    echo "formal: $name $task ... $status in $((SECONDS - start)) s, as expected"
  else
    echo "formal: $name $task ... $status in $((SECONDS - start)) s, expected $expected, see $log"
    errors=$((errors + 1))
  fi
}

# Prove the resampler token bound
run_task resampler_range.sby prove PASS
run_task resampler_range.sby prove_z3 PASS

# Prove bit 19 of the lane row term
run_task lane_range.sby prove PASS
run_task lane_range.sby prove_z3 PASS

# Break each proof once
run_task resampler_range.sby low_bound FAIL "token_vsq <= 19'(TOKEN_BOUND)"
run_task resampler_range.sby short_reset FAIL "token_vsq <= 19'(TOKEN_BOUND)"
run_task lane_range.sby wide_input FAIL "u_lane.vsq_plus_one[19]"

if [ "$errors" -ne 0 ]; then
  echo "formal: $errors of $tasks tasks did not give the expected result"
  exit 1
fi
echo "formal: all $tasks tasks gave the expected result"
