#!/bin/bash
# Sign-off runs side by side
# Usage: signoff_pool.sh JOBS THREADS OUT NAME...
# Runs the sign-off command on signoff/NAME.toml for every NAME, at most JOBS at a time with THREADS cores
# each, and watches the memory of each run. The log of NAME is OUT/signoff_NAME.log, its peak memory
# OUT/memory/NAME.peak, and the machine's peak and swap use OUT/memory/machine.peak. Exits 1 when a run
# fails or its memory could not be measured.
jobs=$1
threads=$2
out=$3
shift 3
mkdir -p "$out/memory"
rm -f "$out"/memory/*.peak
status=0
started=$SECONDS

# Watch the whole machine while the runs go
rm -f "$out/memory/done"
python3 scripts/peak_memory.py --pid $$ --label machine --whole-machine --until-file "$out/memory/done" \
  --out "$out/memory/machine.peak" > /dev/null &
machine_watch=$!

declare -A running
for name in "$@"; do
  while [ "${#running[@]}" -ge "$jobs" ]; do
    wait -n
    for pid in "${!running[@]}"; do
      if ! kill -0 "$pid" 2> /dev/null; then
        wait "$pid" || status=1
        echo "signoff_pool: ${running[$pid]} ended after $((SECONDS - started)) s"
        unset "running[$pid]"
      fi
    done
  done
  echo "signoff_pool: sign-off of $name, $threads cores, at $((SECONDS - started)) s"
  signoff run "signoff/$name.toml" -j "$threads" > "$out/signoff_$name.log" 2>&1 &
  pid=$!
  running[$pid]=$name
  python3 scripts/peak_memory.py --pid "$pid" --label "$name" --out "$out/memory/$name.peak" > /dev/null &
done
for pid in "${!running[@]}"; do
  wait "$pid" || status=1
  echo "signoff_pool: ${running[$pid]} ended after $((SECONDS - started)) s"
done

# Let the watchers write their figures
touch "$out/memory/done"
wait "$machine_watch" || status=1
sleep 2
for name in "$@"; do
  if [ ! -s "$out/memory/$name.peak" ]; then
    echo "signoff_pool: no memory figure for $name"
    status=1
  else
    echo "signoff_pool: $(cat "$out/memory/$name.peak")"
  fi
done
echo "signoff_pool: $(cat "$out/memory/machine.peak" 2> /dev/null || echo 'no machine figure')"
exit $status
