#!/usr/bin/env bash
# Release 1.3 module equivalence proofs

set -u

formal_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$formal_dir/.." && pwd)
build=${1:-build/formal_lp}
mode=${2:-prove}
jobs=${LP_EQUIV_JOBS:-2}
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)
inputs=$build/inputs
modules="lane resampler packet outbuf"
errors=0
tasks=0

if [ "$mode" != prove ] && [ "$mode" != broken ]; then
  echo "lp_equiv: mode must be prove or broken, not $mode"
  exit 1
fi

# Check the tools
for tool in sby yosys z3 patch python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "lp_equiv: $tool not found"
    exit 1
  fi
done

# Patch fresh copies of both releases
# Release 1.1 is the frozen RTL with the 1.1 patch, release 1.3 has the low-power patch on top, as make builds
# them.
echo "lp_equiv: patching releases 1.1 and 1.3 in $build"
rm -rf "$build/release_1_1" "$build/release_1_3" "$inputs"
for release in release_1_1 release_1_3; do
  mkdir -p "$build/$release/rtl"
  cp "$root"/rtl/*.sv "$build/$release/rtl/"
  patch -s -p1 --no-backup-if-mismatch -d "$build/$release" < "$root/eco/lane_row_term.patch" || exit 1
done
patch -s -p1 --no-backup-if-mismatch -d "$build/release_1_3" < "$root/eco/low_power.patch" || exit 1

# Check that the proofs cover every change
# Apart from the four modules proved here, only the top may differ, and only by added assertions.
if ! diff -q <(cd "$build/release_1_1/rtl" && ls) <(cd "$build/release_1_3/rtl" && ls) > /dev/null; then
  echo "lp_equiv: the releases have different RTL files"
  exit 1
fi
for file in "$build"/release_1_1/rtl/*.sv; do
  name=$(basename "$file" .sv)
  if [[ " $modules " == *" ${name#pwu_} "* ]]; then
    continue
  fi
  if [ "$name" = tabby_pwu ]; then
    assertion='^> *assert property (@(posedge clk) (~checks_off & ~advance) |-> ~u_[a-z0-9_]*\.[a-z_]*_gate_enable);$'
    if diff "$file" "$build/release_1_3/rtl/$name.sv" | grep '^[<>]' | grep -v -q "$assertion"; then
      echo "lp_equiv: tabby_pwu changes more than its assertions"
      exit 1
    fi
    echo "lp_equiv: tabby_pwu adds $(diff "$file" "$build/release_1_3/rtl/$name.sv" | grep -c '^>') assertions and no logic"
  elif ! cmp -s "$file" "$build/release_1_3/rtl/$name.sv"; then
    echo "lp_equiv: $name differs between the releases, and no proof covers it"
    exit 1
  fi
done

# Stage the inputs
# Every 1.1 file goes in as it is. Each changed 1.3 module is renamed with the suffix _lp so that both
# releases elaborate side by side.
mkdir -p "$inputs"
cp "$build"/release_1_1/rtl/*.sv "$inputs/"
cp "$formal_dir/sg13g2_slgcp_1.sv" "$formal_dir/formal_clock.v" "$inputs/"
for module in $modules; do
  cp "$formal_dir/lp_equiv_$module.sv" "$inputs/"
  sed "s/^module pwu_$module /module pwu_${module}_lp /" "$build/release_1_3/rtl/pwu_$module.sv" \
    > "$inputs/pwu_${module}_lp.sv"
  if ! grep -q "^module pwu_${module}_lp " "$inputs/pwu_${module}_lp.sv"; then
    echo "lp_equiv: could not rename pwu_$module in release 1.3"
    exit 1
  fi
  if cmp -s "$build/release_1_1/rtl/pwu_$module.sv" "$build/release_1_3/rtl/pwu_$module.sv"; then
    echo "lp_equiv: pwu_$module is the same in both releases"
    exit 1
  fi
done

# Break one gate enable per proof
# Each broken copy must fail its proof, and each sed must change exactly one line. The sample gate of the
# lane is not changed by the release, and its break checks the tasks that share the row-term registers.
break_module () {
  local module=$1
  local expression=$2
  local file=$inputs/pwu_${module}_lp_${3:-broken}.sv
  sed "$expression" "$inputs/pwu_${module}_lp.sv" > "$file"
  if [ "$(diff "$inputs/pwu_${module}_lp.sv" "$file" | grep -c '^>')" != 1 ]; then
    echo "lp_equiv: the break of pwu_$module did not change exactly one line"
    exit 1
  fi
}

break_module lane 's/^  assign row_gate_enable = (advance & row_term_change) | rst;$/  assign row_gate_enable = rst;/'
break_module lane 's/^  assign sample_gate_enable = advance | rst;$/  assign sample_gate_enable = advance;/' sample_broken
break_module resampler \
  's/^  assign row_gate_enable = (advance & (config_reload | (admit & group_last))) | rst;$/  assign row_gate_enable = (advance \& admit \& group_last) | rst;/'
break_module packet \
  "s/^  assign angle_gate_enable = gate_enable & capture_field & (beat_index == 3'd1);\$/  assign angle_gate_enable = gate_enable \\& capture_field \\& (beat_index == 3'd2);/"
break_module outbuf \
  's/^  assign views_gate_enable = (advance & pipe_valid\[DEPTH-1\] & pipe_view_last\[DEPTH-1\]) | rst;$/  assign views_gate_enable = (advance \& pipe_valid[DEPTH-1]) | rst;/'

# Stage the proof files
# Each is run from the build folder, where its inputs are.
for module in $modules; do
  cp "$formal_dir/lp_equiv_$module.sby" "$build/"
done

# Pair the registers of both releases by name
# The lists are generated into the build folder on every run.
for module in $modules; do
  sources="pwu_clock_gate.sv sg13g2_slgcp_1.sv"
  if [ "$module" = lane ]; then
    sources="$sources pwu_multiplier.sv pwu_rsqrt_table.sv pwu_rsqrt.sv"
  fi
  for release in 1_1 1_3; do
    top=pwu_$module
    file=pwu_$module.sv
    if [ "$release" = 1_3 ]; then
      top=pwu_${module}_lp
      file=pwu_${module}_lp.sv
    fi
    (cd "$inputs" && TMPDIR=/tmp yosys -q -p "read_slang --top $top $sources $file; hierarchy -top $top; proc; flatten; \
      write_json $build/${module}_$release.json") > "$build/${module}_registers.log" 2>&1 || {
      echo "lp_equiv: yosys could not read pwu_$module of release $release, see $build/${module}_registers.log"
      exit 1
    }
  done
  echo "lp_equiv: pairing the registers of pwu_$module"
  python3 "$formal_dir/lp_equiv_registers.py" "$build/${module}_1_1.json" "$build/${module}_1_3.json" \
    "$inputs/lp_equiv_${module}_start.svh" "$inputs/lp_equiv_${module}_pairs.svh" | sed 's/^/lp_equiv:   /'
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    exit 1
  fi
done

# Run one task and hold it to its expected result
# A proof must end in PASS by k-induction. A broken copy must end in FAIL on an assertion of its miter, so
# that a time-out, an undecided proof or an error counts against the check.
run_task () {
  local module=$1
  local task=$2
  local expected=$3
  local name=lp_equiv_$module
  local directory=$build/${name}_$task
  local log=$build/${name}_$task.log
  local start=$SECONDS
  local status
  local location
  local assertion=""
  local verdict=ok

  (cd "$build" && sby -f -d "$directory" "$name.sby" "$task") > "$log" 2>&1
  status=$(awk 'NR == 1 {print $1}' "$directory/status" 2> /dev/null)
  status=${status:-ERROR}

  # Find the first failed assertion and its source line
  location=$(grep -o 'failed assertion .* at [^ ]* step [0-9]*' "$log" | head -1 | sed 's/.* at //')
  if [ -n "$location" ]; then
    local file=${location%%:*}
    local line=${location#*:}
    line=${line%%.*}
    assertion=$(sed -n "${line}p" "$directory/src/$file" 2> /dev/null | sed 's/^ *//')
    assertion=${assertion:-$file:$line}
  fi

  # Compare with the expected result
  if [ "$status" != "$expected" ]; then
    verdict=wrong
  elif [ "$expected" = PASS ] && ! grep -q 'successful proof by k-induction' "$log"; then
    verdict=wrong
  elif [ "$expected" = FAIL ] && [[ "$location" != lp_equiv_* ]]; then
    verdict=wrong
  fi

  if [ -n "$assertion" ]; then
    echo "lp_equiv: $name $task ... failed $assertion at step ${location#* step }"
  fi
  if [ "$verdict" = ok ]; then
    echo "lp_equiv: $name $task ... $status in $((SECONDS - start)) s, as expected"
  else
    echo "lp_equiv: $name $task ... $status in $((SECONDS - start)) s, expected $expected, see $log"
    echo "$name $task" >> "$build/errors_$mode"
  fi
}

# Run the tasks side by side
# A proof runs its base case and its induction as two solver processes, so two tasks use four threads.
if [ "$mode" = prove ]; then
  list="lane:prove_rows lane:prove lane:prove_offset resampler:prove packet:prove outbuf:prove"
  expected=PASS
else
  list="lane:broken lane:broken_shared resampler:broken packet:broken outbuf:broken"
  expected=FAIL
fi
rm -f "$build/errors_$mode"
for entry in $list; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  tasks=$((tasks + 1))
  echo "lp_equiv: lp_equiv_${entry%%:*} ${entry#*:} ... running, expecting $expected"
  run_task "${entry%%:*}" "${entry#*:}" "$expected" &
done
wait

if [ -f "$build/errors_$mode" ]; then
  errors=$(wc -l < "$build/errors_$mode")
  echo "lp_equiv: $errors of $tasks tasks did not give the expected result"
  exit 1
fi
echo "lp_equiv: all $tasks tasks gave the expected result"
