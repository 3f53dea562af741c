#!/usr/bin/env python3
# Cycle compare of two RTL releases

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MONITOR = "tests/wide/port_trace.sv"
MONITOR_TOP = "port_trace"
LOCKED_BENCH = ("tabby_pwu_tb", "tb/tabby_pwu_tb.sv")
OUTPUT_PORTS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "m_axis_tdata", "status_busy",
                "status_error", "scan_out")
END_LINE = re.compile(r"^end cycles (\d+) input_beats (\d+) output_beats (\d+)$")


class CompareError(Exception):
    pass


def log(message):
    print(f"wide_compat: {message}", flush=True)


def test_name(text):
    return re.sub(r"[^a-z0-9_]", "_", text)


def read_tests(config, directed):
    with open(config) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    if not plusargs:
        raise CompareError(f"no bench plusargs in {config}")
    tests = []
    for text in plusargs:
        tests.append({"label": text, "name": test_name(text), "bench": LOCKED_BENCH, "args": text.split()})
    for item in directed:
        top, path = item.split(":", 1)
        tests.append({"label": top, "name": top, "bench": (top, path), "args": []})
    return tests


def run_side(test, side, files, models, command, folder, timeout):
    top, bench = test["bench"]
    stem = os.path.join(folder, f"{test['name']}.{side}")
    trace = stem + ".trace"
    for path in (trace, stem + ".log"):
        if os.path.exists(path):
            os.remove(path)
    arguments = shlex.split(command) + [
        "--top", top, "--top", MONITOR_TOP, f"-DPORT_TRACE_DUT={top}.dut", bench, MONITOR,
    ] + files + models + test["args"] + [f"+port_trace={trace}"]
    start = time.monotonic()
    with open(stem + ".log", "w") as output:
        output.write(" ".join(shlex.quote(word) for word in arguments) + "\n")
        output.flush()
        try:
            code = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - start
    with open(stem + ".log") as handle:
        passed = any(line.startswith("BENCH PASS") for line in handle)
    log(f"{test['label']} on {side}: exit {code}, {'BENCH PASS' if passed else 'no BENCH PASS'}, {seconds:.1f} s")
    return {"code": code, "passed": passed, "trace": trace, "log": stem + ".log", "seconds": seconds}


def read_trace(path):
    if not os.path.exists(path):
        raise CompareError(f"no trace {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("ports cycle "):
        raise CompareError(f"{path} has no column line")
    columns = [name for name in lines[0].split()[1:] if name != "|"]
    match = END_LINE.match(lines[-1]) if len(lines) > 1 else None
    if not match:
        raise CompareError(f"{path} has no end line, so the run was cut")
    totals = tuple(int(value) for value in match.groups())
    rows = []
    for line in lines[1:-1]:
        fields = [field for field in line.split() if field != "|"]
        if len(fields) != len(columns) or not fields[0].isdigit():
            raise CompareError(f"{path}: unparsed line '{line[:80]}'")
        rows.append(fields)
    return columns, rows, totals


def first_difference(columns, rows_a, rows_b):
    """Cycle and differing ports at the first cycle where the two traces part."""
    for index in range(max(len(rows_a), len(rows_b))):
        row_a = rows_a[index] if index < len(rows_a) else None
        row_b = rows_b[index] if index < len(rows_b) else None
        if row_a == row_b:
            continue
        cycle_a = int(row_a[0]) if row_a else None
        cycle_b = int(row_b[0]) if row_b else None

        # Hold the side without a change at this cycle on its previous line
        if cycle_b is None or (cycle_a is not None and cycle_a < cycle_b):
            cycle, state_a, state_b = cycle_a, row_a, rows_b[max(index - 1, 0)]
        elif cycle_a is None or cycle_b < cycle_a:
            cycle, state_a, state_b = cycle_b, rows_a[max(index - 1, 0)], row_b
        else:
            cycle, state_a, state_b = cycle_a, row_a, row_b
        ports = [(name, state_a[position], state_b[position]) for position, name in enumerate(columns)
                 if position > 0 and state_a[position] != state_b[position]]
        ports.sort(key=lambda port: port[0] not in OUTPUT_PORTS)
        return cycle, ports
    return None


def compare(test, sides, results):
    label = test["label"]
    failures = []
    for side in sides:
        result = results[side]
        if result["code"] != 0 or not result["passed"]:
            failures.append(f"run on {side} failed (exit {result['code']}, see {result['log']})")
    traces = {}
    for side in sides:
        try:
            traces[side] = read_trace(results[side]["trace"])
        except CompareError as error:
            failures.append(str(error))
    if len(traces) == 2:
        (columns_a, rows_a, totals_a), (columns_b, rows_b, totals_b) = traces[sides[0]], traces[sides[1]]
        if columns_a != columns_b:
            failures.append("the traces name different columns")
        elif rows_a != rows_b or totals_a != totals_b:
            difference = first_difference(columns_a, rows_a, rows_b)
            if difference:
                cycle, ports = difference
                text = ", ".join(f"{name} {value_a} on {sides[0]} and {value_b} on {sides[1]}"
                                 for name, value_a, value_b in ports[:4])
                failures.append(f"DIFFERS at cycle {cycle}: {text}")
            else:
                failures.append(f"DIFFERS in the end line: {totals_a} on {sides[0]}, {totals_b} on {sides[1]}")
        elif totals_a[2] == 0:
            failures.append("no output beat was traced")
    if failures:
        for failure in failures:
            log(f"{label} {failure}")
        return False
    cycles, input_beats, output_beats = traces[sides[0]][2]
    log(f"{label} equal: {cycles} cycles, {len(traces[sides[0]][1])} trace lines, {input_beats} input beats, "
        f"{output_beats} output beats")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="design file whose bench plusargs give the tests")
    parser.add_argument("--directed", action="append", default=[], help="TOP:FILE of a bench without plusargs")
    parser.add_argument("--only", action="append", default=[], help="run only this plusarg set or bench top")
    parser.add_argument("--side", action="append", required=True, help="NAME (twice, in order)")
    parser.add_argument("--files", action="append", required=True, help="RTL files of each side, quoted")
    parser.add_argument("--models", action="append", required=True, help="memory and cell models of each side")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    command = os.environ.get("WIDE_SIMULATION_COMMAND", "")
    if not command:
        log("WIDE_SIMULATION_COMMAND is not set")
        return 1
    if not (len(options.side) == len(options.files) == len(options.models) == 2):
        log("give --side, --files and --models twice")
        return 1
    sides = options.side
    files = {side: text.split() for side, text in zip(sides, options.files)}
    models = {side: text.split() for side, text in zip(sides, options.models)}
    for side in sides:
        missing = [path for path in files[side] + models[side] if not os.path.exists(path)]
        if not files[side] or missing:
            log(f"side {side} misses {', '.join(missing) or 'its RTL files'}")
            return 1

    try:
        tests = read_tests(options.config, options.directed)
    except (CompareError, OSError, KeyError, ValueError) as error:
        log(f"cannot read the tests: {error}")
        return 1
    if options.only:
        unknown = [text for text in options.only if text not in [test["label"] for test in tests]]
        if unknown:
            log(f"no test {', '.join(unknown)}")
            return 1
        tests = [test for test in tests if test["label"] in options.only]
    os.makedirs(options.out, exist_ok=True)
    log(f"{len(tests)} tests on {sides[0]} and {sides[1]}, {options.jobs} runs side by side")

    # Run both sides of every test
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {(test["name"], side): pool.submit(run_side, test, side, files[side], models[side], command,
                                                     options.out, options.timeout)
                   for test in tests for side in sides}
        results = {key: future.result() for key, future in futures.items()}

    # Compare the traces
    failed = 0
    for test in tests:
        if not compare(test, sides, {side: results[(test["name"], side)] for side in sides}):
            failed += 1
    elapsed = time.monotonic() - start
    if failed:
        log(f"FAIL: {failed} of {len(tests)} tests differ or did not run, {elapsed:.0f} s")
        return 1
    log(f"PASS: {len(tests)} tests equal on {sides[0]} and {sides[1]}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
