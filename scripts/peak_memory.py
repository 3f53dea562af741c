#!/usr/bin/env python3
"""Peak memory of a running process and all its descendants, or of the whole machine.

Samples the proportional set size (Pss) of the process tree under --pid, or with --whole-machine the memory
in use (MemTotal less MemAvailable), every --interval seconds until the process ends or the file that
--until-file names appears. Writes the peak, its time, the lowest MemAvailable and the largest swap use as
one line of key=value pairs to --out, so that a run that swapped is plain in the record. Exits 1 when there
is nothing to watch or no sample was taken, so that a missing figure is never read as zero.
"""
import argparse
import os
import sys
import time


def children_map():
    kids = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as handle:
                fields = handle.read().rsplit(')', 1)[1].split()
            kids.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError, ValueError):
            continue
    return kids


def tree(root):
    kids = children_map()
    found, todo = [], [root]
    while todo:
        pid = todo.pop()
        found.append(pid)
        todo.extend(kids.get(pid, []))
    return found


def pss_kib(pid):
    try:
        with open(f'/proc/{pid}/smaps_rollup') as handle:
            for line in handle:
                if line.startswith('Pss:'):
                    return int(line.split()[1])
    except (OSError, ValueError):
        pass
    return 0


def meminfo():
    values = {}
    with open('/proc/meminfo') as handle:
        for line in handle:
            key, rest = line.split(':', 1)
            values[key] = int(rest.split()[0])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--pid', type=int, required=True)
    parser.add_argument('--whole-machine', action='store_true')
    parser.add_argument('--until-file')
    parser.add_argument('--out', required=True)
    parser.add_argument('--label', default='')
    parser.add_argument('--interval', type=float, default=1.0)
    args = parser.parse_args()
    if not os.path.exists(f'/proc/{args.pid}'):
        print(f'peak_memory: no process {args.pid} to watch', file=sys.stderr)
        return 1
    start = time.time()
    peak, peak_at, samples = 0, 0.0, 0
    low_available, high_swap = None, 0
    while os.path.exists(f'/proc/{args.pid}'):
        if args.until_file and os.path.exists(args.until_file):
            break
        info = meminfo()
        if args.whole_machine:
            total = info.get('MemTotal', 0) - info.get('MemAvailable', 0)
        else:
            total = sum(pss_kib(pid) for pid in tree(args.pid))
        samples += 1
        if total > peak:
            peak, peak_at = total, time.time() - start
        available = info.get('MemAvailable', 0)
        low_available = available if low_available is None else min(low_available, available)
        high_swap = max(high_swap, info.get('SwapTotal', 0) - info.get('SwapFree', 0))
        time.sleep(args.interval)
    if samples == 0 or peak == 0:
        print(f'peak_memory: no sample of process {args.pid}', file=sys.stderr)
        return 1
    line = (f'label={args.label} peak_gib={peak / 1048576:.2f} peak_at_s={peak_at:.0f} '
            f'run_s={time.time() - start:.0f} samples={samples} '
            f'min_available_gib={low_available / 1048576:.2f} max_swap_used_gib={high_swap / 1048576:.2f}')
    with open(args.out, 'w') as handle:
        handle.write(line + '\n')
    print('peak_memory: ' + line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
