#!/usr/bin/env python3
"""Summary of the hold buffers that the routed ECO stage adds.

Reads the files that flow/hold_trace.tcl writes into DIR and the ECO stage's log, and prints where the
added buffers stand: the endpoints that were below the repair target before the ECO, the buffers by
cell, the chains that they form, the pins that they drive by kind, and the hold slack that those pins
had before the ECO. Exits 1 when a file is missing or empty, a line does not parse, or the number of
added buffers differs from the count in the log.

Usage: hold_trace.py DIR ECO_LOG
"""

import collections
import re
import sys


def fail(message):
    print(f"hold_trace: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    return lines


def kind(pin):
    """Kind of a driven pin: a port, an SRAM pin by macro and pin name, or a cell pin by its pin name."""
    if pin.startswith("port:") or "/" not in pin:
        return "port"
    instance, _, name = pin.rpartition("/")
    name = re.sub(r"\\?\[\d+\\?\]", "", name)
    if ".u_macro" in instance:
        return f"SRAM {instance.split('.u_macro')[0]} {name}"
    if "$_DFF" in instance:
        return f"flip-flop {name}"
    if instance.startswith("hold"):
        return "hold buffer of the flow"
    return f"other cell {name}"


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_trace.py DIR ECO_LOG")
    folder, eco_log = sys.argv[1], sys.argv[2]
    target_lines = read_lines(f"{folder}/target.txt")
    try:
        target = float(target_lines[0])
    except ValueError:
        fail(f"target.txt: unparsed line '{target_lines[0]}'")

    inserted = [int(match) for line in read_lines(eco_log)
                for match in re.findall(r"Inserted (\d+) hold buffers", line)]
    if len(inserted) != 1:
        fail(f"{eco_log} gives {len(inserted)} counts of inserted hold buffers, not one")

    endpoints = []
    for line in read_lines(f"{folder}/before_endpoints.txt"):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"before_endpoints.txt: unparsed line '{line}'")
        endpoints.append((fields[0], float(fields[1])))

    buffers = {}
    for line in read_lines(f"{folder}/eco_buffers.tsv"):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"eco_buffers.tsv: unparsed line '{line}'")
        name, cell, input_net, loads = fields
        buffers[name] = (cell, input_net, loads.split(" ") if loads else [])
    if len(buffers) != inserted[0]:
        fail(f"{len(buffers)} added hold buffers found, the log inserted {inserted[0]}")

    slack = {}
    for line in read_lines(f"{folder}/end_pin_slack.tsv"):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"end_pin_slack.tsv: unparsed line '{line}'")
        slack[fields[0]] = float(fields[1])
    end_pins = read_lines(f"{folder}/end_pins.txt")
    missing = [pin for pin in end_pins if pin not in slack]
    if missing:
        fail(f"{len(missing)} end pins have no slack, such as {missing[0]}")

    print(f"hold_trace: repair target {target:.3f} ns")
    print(f"hold_trace: {len(endpoints)} endpoints below the target before the ECO, "
          f"worst {min(s for _, s in endpoints):.3f} ns")
    for name, count in collections.Counter(kind(pin) for pin, _ in endpoints).most_common():
        print(f"hold_trace:   {count:5d}  {name}")

    print(f"hold_trace: {len(buffers)} hold buffers added by the ECO, by cell")
    for name, count in collections.Counter(cell for cell, _, _ in buffers.values()).most_common():
        print(f"hold_trace:   {count:5d}  {name}")

    # Chains: a buffer whose input net is driven by another added buffer continues that chain
    output_of = {}
    for name, (_, _, loads) in buffers.items():
        for load in loads:
            instance = load.rpartition("/")[0]
            if instance in buffers:
                output_of[instance] = name
    heads = [name for name in buffers if name not in output_of]
    children = collections.defaultdict(list)
    for child, parent in output_of.items():
        children[parent].append(child)

    def size(name):
        return 1 + sum(size(child) for child in children[name])

    sizes = collections.Counter(size(head) for head in heads)
    print(f"hold_trace: {len(heads)} chains on {len({buffers[h][1] for h in heads})} nets, by buffers in the chain: "
          + ", ".join(f"{n}: {sizes[n]}" for n in sorted(sizes)))

    print(f"hold_trace: {len(end_pins)} pins driven by the added buffers, by kind")
    for name, count in collections.Counter(kind(pin) for pin in end_pins).most_common():
        print(f"hold_trace:   {count:5d}  {name}")

    values = sorted(slack[pin] for pin in end_pins)
    below = sum(1 for value in values if value < target)
    quartiles = [values[int(q * (len(values) - 1))] for q in (0.0, 0.25, 0.5, 0.75, 1.0)]
    print(f"hold_trace: hold slack of those pins before the ECO: {below} of {len(values)} below the target; "
          "minimum, quartiles and maximum " + " / ".join(f"{v:.3f}" for v in quartiles) + " ns")


if __name__ == "__main__":
    main()
