#!/usr/bin/env python3
# Scan chain check

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyhold)")
INVERTER = re.compile(r"^sg13g2_inv")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


class CheckError(Exception):
    pass


def log(message):
    print(f"scan_check: {message}", flush=True)


def clean_name(text):
    return text.replace("\\", "").strip()


def pick_database(candidates):
    present = [path for path in candidates if os.path.exists(path)]
    if not present:
        raise CheckError(f"no database among {', '.join(candidates)}")
    return max(present, key=os.path.getmtime)


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), with assigns as buffers."""
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    instances = {}
    assign_count = 0
    instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed assign: {statement[:80]}")
            assign_count += 1
            instances[f"assign {assign_count}"] = (
                "sg13g2_buf_assign",
                {"A": clean_name(match.group(2)), "X": clean_name(match.group(1))},
            )
            continue
        match = instance_pattern.match(statement)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        pins = {pin: clean_name(net) for pin, net in pin_pattern.findall(match.group(3)) if net}
        instances[clean_name(match.group(2))] = (match.group(1), pins)
    return instances


def build_maps(instances):
    loads = {}
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def scan_ends(net, instances, loads):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            ends.append(("port", int(port.group(1)), inverted))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                ends.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A" and "X" in pins:
                pending.append((pins["X"], inverted))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], 1 - inverted))
    return ends


def trace_chains(instances, loads):
    chains = []
    problems = []
    for index in range(CHAIN_COUNT):
        net = f"scan_in[{index}]"
        flops = []
        inverted = 0
        while True:
            ends = scan_ends(net, instances, loads)
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problems.append(f"chain {index} has {len(ends)} scan loads after {where} (flop {len(flops)})")
                break
            kind, target, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                if target != index:
                    problems.append(f"chain {index} ends at scan_out[{target}]")
                break
            if target in flops or len(flops) > len(instances):
                problems.append(f"chain {index} loops at {target}")
                break
            flops.append(target)
            net = instances[target][1].get("Q")
            if net is None:
                problems.append(f"chain {index}: {target} has no Q net")
                break
        if inverted:
            problems.append(f"chain {index} inverts its data")
        chains.append(flops)
    return chains, problems


def drop_unclaimed_spares(instances, prefix):
    """Remove the spare flops whose scan enable is still tied low; they join no chain."""
    _loads, drivers = build_maps(instances)
    spares = []
    for name, (cell, pins) in instances.items():
        source = drivers.get(pins.get("SCE"))
        if name.startswith(prefix) and SCAN_FLOP.match(cell) and source and instances[source[0]][0] == "sg13g2_tielo":
            spares.append(name)
    for name in spares:
        del instances[name]
    return spares


def check_enables(instances, drivers):
    """Every SCE pin of a scan flop or clock gate must be driven from scan_en without inversion."""
    problems = []
    counts = {"flop": 0, "gate": 0}
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell):
            kind = "flop"
        elif CLOCK_GATE.match(cell):
            kind = "gate"
        else:
            continue
        counts[kind] += 1
        net = pins.get("SCE")
        inverted = 0
        for _ in range(64):
            if net is None or net == "scan_en" or net not in drivers:
                break
            source, _pin = drivers[net]
            source_cell, source_pins = instances[source]
            if BUFFER.match(source_cell):
                net = source_pins.get("A")
            elif INVERTER.match(source_cell):
                net = source_pins.get("A")
                inverted ^= 1
            else:
                break
        if net != "scan_en" or inverted:
            problems.append(f"SCE of {cell} {name} is not driven by scan_en (reaches {net})")
    return counts, problems


def read_chains_file(path):
    if not os.path.exists(path):
        raise CheckError(f"no chains file {path}")
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)\s*$", line)
            if not match:
                raise CheckError(f"unparsed line in {path}: {line.strip()}")
            chains[int(match.group(1))] = (int(match.group(2)), clean_name(match.group(3)), clean_name(match.group(4)))
    return chains


def mutate(instances, netlist, chains, mode, chain, output):
    """Write a netlist copy with one chain cut in its middle, or with two of its flops moved to the next chain."""
    flops = chains[chain]
    middle = len(flops) // 2
    if mode == "cut":
        changes = {flops[middle]: "1'b0"}
        log(f"mutation: SCD of {flops[middle]} (flop {middle} of chain {chain}) tied low")
    else:
        following = chains[(chain + 1) % CHAIN_COUNT]
        first, second = flops[middle - 2], flops[middle - 1]
        changes = {
            flops[middle]: instances[first][1]["SCD"],
            first: instances[following[0]][1]["SCD"],
            following[0]: instances[second][1]["Q"],
        }
        log(f"mutation: {first} and {second} moved from chain {chain} to the head of chain {(chain + 1) % CHAIN_COUNT}")
    with open(netlist) as handle:
        text = handle.read()
    for target, new_net in changes.items():
        escaped = "\\" + target + " " if re.search(r"[^\w]", target) else target
        start = text.find(f" {escaped} (")
        if start < 0:
            raise CheckError(f"mutation: instance {target} not found in {netlist}")
        end = text.find(";", start)
        statement = text[start:end]
        if re.search(r"[^\w]", new_net) and not new_net.startswith("1'b"):
            new_net = "\\" + new_net + " "
        changed = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({new_net})", statement, count=1)
        if changed == statement:
            raise CheckError(f"mutation: no SCD pin on {target}")
        text = text[:start] + changed + text[end:]
    with open(output, "w") as handle:
        handle.write(text)


def run(command, log_path, environment=None):
    log(f"running {' '.join(command)[:160]} > {log_path}")
    with open(log_path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Scan chain check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", action="append", required=True,
                        help="layout database; the newest of those given that exist is taken")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist-script", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--mutate", choices=["cut", "move"])
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--length", type=int, help="flops that every chain must have")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which join no chain")
    arguments = parser.parse_args()
    netlist_command = shlex.split(os.environ.get("SCAN_NETLIST_COMMAND", ""))
    simulation_command = shlex.split(os.environ.get("SCAN_SIMULATION_COMMAND", ""))
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    try:
        if not netlist_command or not simulation_command:
            raise CheckError("SCAN_NETLIST_COMMAND and SCAN_SIMULATION_COMMAND must be set")

        # Write the netlist of the database
        database = pick_database(arguments.database)
        netlist = os.path.join(arguments.out, "tabby_pwu.v")
        environment = dict(os.environ, NETLIST_DATABASE=database, NETLIST_FILE=netlist)
        if os.path.exists(netlist):
            os.remove(netlist)
        log(f"database {database}")
        code = run(netlist_command + [arguments.netlist_script], os.path.join(arguments.out, "netlist.log"), environment)
        if code != 0 or not os.path.exists(netlist):
            raise CheckError(f"netlist not written (exit {code}), see {arguments.out}/netlist.log")

        # Mutate a copy for a negative test
        if arguments.mutate:
            instances = read_netlist(netlist)
            loads, _drivers = build_maps(instances)
            good_chains, problems = trace_chains(instances, loads)
            if problems:
                raise CheckError(f"mutation needs a clean netlist: {problems[0]}")
            mutated = os.path.join(arguments.out, "tabby_pwu_mutated.v")
            mutate(instances, netlist, good_chains, arguments.mutate, arguments.chain, mutated)
            netlist = mutated

        # Trace the chains from the netlist
        log(f"tracing chains in {netlist}")
        instances = read_netlist(netlist)
        if arguments.spare_prefix:
            spares = drop_unclaimed_spares(instances, arguments.spare_prefix)
            log(f"{len(spares)} unclaimed spare scan flops ({arguments.spare_prefix}*, SCE tied low) left out")
        loads, drivers = build_maps(instances)
        traced, problems = trace_chains(instances, loads)
        failures += problems
        scan_flops = [name for name, (cell, _pins) in instances.items() if SCAN_FLOP.match(cell)]
        on_chains = {flop for chain in traced for flop in chain}
        other_flops = [name for name, (cell, _pins) in instances.items()
                       if re.match(r"^sg13g2_(df|dl[hl])", cell)]
        log(f"{len(scan_flops)} scan flops, {len(on_chains)} on chains, {len(other_flops)} plain flops or latches")
        if len(on_chains) != len(scan_flops):
            failures.append(f"{len(scan_flops) - len(on_chains)} scan flops are on no chain")
        if other_flops:
            failures.append(f"{len(other_flops)} flops or latches have no scan input, such as {other_flops[0]}")

        # Check the scan enable tree
        counts, problems = check_enables(instances, drivers)
        log(f"scan_en reaches SCE of {counts['flop']} scan flops and {counts['gate']} clock gates")
        failures += problems[:5]
        if len(problems) > 5:
            failures.append(f"{len(problems) - 5} more SCE pins not driven by scan_en")

        # Count the flops clocked through a clock gate
        gated = 0
        for name in scan_flops:
            net = instances[name][1].get("CLK")
            for _ in range(64):
                if net not in drivers:
                    break
                source_cell, source_pins = instances[drivers[net][0]]
                if CLOCK_GATE.match(source_cell):
                    gated += 1
                    break
                if not BUFFER.match(source_cell):
                    break
                net = source_pins.get("A")
        log(f"{gated} scan flops are clocked through a clock gate")

        # Compare with the chains file and check balance
        recorded = read_chains_file(arguments.chains)
        with open(os.path.join(arguments.out, "chains.txt"), "w") as report:
            for index, flops in enumerate(traced):
                report.write(f"chain {index} length {len(flops)}\n")
                log(f"chain {index}: traced {len(flops)}, recorded {recorded.get(index, (None,))[0]}")
                if index not in recorded:
                    failures.append(f"chain {index} is not in {arguments.chains}")
                    continue
                length, first, last = recorded[index]
                if length != len(flops):
                    failures.append(f"chain {index}: traced length {len(flops)}, recorded {length}")
                elif flops[0] != first or flops[-1] != last:
                    failures.append(f"chain {index}: ends {flops[0]} .. {flops[-1]} differ from the record")
        if sorted(recorded) != list(range(CHAIN_COUNT)):
            failures.append(f"{arguments.chains} holds chains {sorted(recorded)}, not 0 to {CHAIN_COUNT - 1}")
        for label, lengths in (("recorded", [value[0] for value in recorded.values()]),
                               ("traced", [len(flops) for flops in traced])):
            if lengths and max(lengths) - min(lengths) > 1:
                failures.append(f"{label} chains unbalanced: {min(lengths)} to {max(lengths)} flops")
        if arguments.length is not None:
            for index, flops in enumerate(traced):
                if len(flops) != arguments.length:
                    failures.append(f"chain {index}: traced length {len(flops)}, not {arguments.length}")

        # Simulate a shift through every chain with the recorded lengths
        lengths = [recorded.get(index, (len(traced[index]),))[0] for index in range(CHAIN_COUNT)]
        plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
        simulation_log = os.path.join(arguments.out, "shift.log")
        code = run(simulation_command + [arguments.bench, netlist] + arguments.models.split() + plusargs,
                   simulation_log)
        with open(simulation_log) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if line.startswith("scan:") or "SCAN" in line:
                print(line, flush=True)
        if code != 0 or "SCAN PASS" not in lines:
            failures.append(f"shift simulation failed (exit {code}), see {simulation_log}")

    except CheckError as error:
        failures.append(str(error))

    # Report the verdict
    with open(os.path.join(arguments.out, "result.txt"), "w") as result:
        for failure in failures:
            log(f"FAIL: {failure}")
            result.write(f"FAIL: {failure}\n")
        verdict = "SCAN CHECK FAIL" if failures else "SCAN CHECK PASS"
        result.write(verdict + "\n")
    print(verdict, flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
