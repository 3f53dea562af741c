#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import collections
import glob
import json
import os
import re
import sys

FIGURES = [
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
KINDS = [
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]
TOLERANCE_MW = 0.01
TOP_REGISTERS = 40


class BreakdownError(Exception):
    pass


def progress(text):
    print("power_breakdown: " + text, flush=True)


def fail(text):
    raise BreakdownError(text)


# Read sign-off figures

def read_report(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s does not parse: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("%s has no figures" % path)
    needed = ["power_mw", "workload_ns"] + [key for key, _ in FIGURES + KINDS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail("%s lacks the figures %s" % (path, ", ".join(missing)))
    return report


# Read instance power

def read_instances(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail("%s ends inside a line (truncated)" % path)
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("%s has no header line" % path)
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail("%s line %d has %d fields, not 6" % (path, number, len(fields)))
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail("%s line %d does not parse: %s" % (path, number, line[:80]))
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail("%s line %d: total is not internal + switching + leakage" % (path, number))
        if fields[0] in instances:
            fail("%s line %d repeats the instance %s" % (path, number, fields[0]))
        instances[fields[0]] = (fields[1], values)
    return instances


# Read toggle rates and duties

def read_activity(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if trailer or not line:
                continue
            # Stop at the loop that applies the table
            if line.startswith("foreach "):
                trailer = True
                continue
            match = pattern.match(line)
            if not match:
                fail("%s line %d does not parse: %s" % (path, number, line[:80]))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not trailer:
        fail("%s ends before its closing loop (truncated)" % path)
    if "clk" not in activity:
        fail("%s has no activity for the clock port clk" % path)
    return activity


# Read layout components

def read_components(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    names = {}
    expected = None
    with open(path) as handle:
        for line in handle:
            if expected is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                names[match.group(1).replace("\\", "")] = match.group(2)
    if expected is None or len(names) != expected:
        fail("%s lists %s components but holds %d" % (path, expected, len(names)))
    return names


# Walk Liberty files line by line, with the cell and pin or bus that each line belongs to

def liberty_lines(paths):
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    yield cell, None, line
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
                if match:
                    pin = match.group(2)
                    continue
                yield cell, pin, line


# Read pin directions from Liberty

def read_liberty(paths):
    directions = {}
    for cell, pin, line in liberty_lines(paths):
        if cell:
            directions.setdefault(cell, {})
        match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
        if match and cell and pin:
            directions[cell].setdefault(pin, match.group(1))
    return directions


# Parse the flat netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        fail("%s must hold exactly one (flat) module" % path)
    position = 0
    ports = {}
    instances = {}
    aliases = []

    def net_at(index):
        token = tokens[index]
        if token.startswith("\\"):
            return token[1:], index + 1
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return "%s[%s]" % (token, tokens[index + 2]), index + 4
        return token, index + 1

    def statement_end(index):
        while tokens[index] != ";":
            index += 1
        return index

    while tokens[position] != "module":
        position += 1
    position = statement_end(position) + 1
    while position < len(tokens) and tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            end = statement_end(position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if word != "wire":
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports["%s[%d]" % (name, bit)] = word
                    else:
                        ports[name] = word
            position = end + 1
        elif word == "assign":
            end = statement_end(position)
            left, index = net_at(position + 1)
            if tokens[index] != "=":
                fail("unparsed assign near token %d" % position)
            right, index = net_at(index + 1)
            if index != end:
                fail("unparsed assign %s" % " ".join(tokens[position:end]))
            aliases.append((left, right))
            position = end + 1
        else:
            cell = word
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                fail("unparsed statement at %s %s" % (cell, name))
            index = position + 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail("unparsed connection in %s" % name)
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    fail("unparsed connection %s.%s" % (name, pin))
                index += 3
                if tokens[index] == ")":
                    index += 1
                    continue
                if tokens[index] == "{":
                    nets = []
                    index += 1
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net, index = net_at(index)
                        nets.append(net)
                    index += 1
                    for bit, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, bit)] = net
                else:
                    net, index = net_at(index)
                    pins[pin] = net
                if tokens[index] != ")":
                    fail("unparsed connection %s.%s" % (name, pin))
                index += 1
            if tokens[index + 1] != ";":
                fail("unparsed end of instance %s" % name)
            if name in instances:
                fail("netlist repeats the instance %s" % name)
            instances[name] = (cell, pins)
            position = index + 2
    return ports, instances, aliases


def build_graph(ports, instances, aliases, directions):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    unknown = set()
    for name, (cell, pins) in instances.items():
        table = directions.get(cell)
        if table is None:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            net = find(net)
            base = pin.split("[")[0]
            direction = table.get(base)
            if direction is None:
                fail("Liberty gives no direction for %s/%s" % (cell, base))
            if direction == "output":
                if net in drivers:
                    fail("net %s has two drivers" % net)
                drivers[net] = (name, pin)
                outputs[name].append(net)
            else:
                loads[net].append((name, pin))
                inputs[name].append((pin, net))
    if unknown:
        fail("no Liberty cell for %s" % ", ".join(sorted(unknown)))
    for port, direction in ports.items():
        net = find(port)
        if direction == "input":
            drivers[net] = ("", port)
        else:
            loads[net].append(("", port))
    return find, drivers, loads, outputs, inputs


# Classify cells

def is_flop(cell):
    return re.search(r"_s?dfr|_dff|_dlh|_sdf", cell) is not None


def is_macro(cell):
    return cell.startswith("RM_")


def is_clock_gate(cell):
    return "slgcp" in cell


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)\w*$", cell) is not None


UNITS = [
    ("u_packet.", "packet"),
    ("u_parker.", "Parker"),
    ("u_ring.", "ring logic"),
    ("u_resampler.", "resampler"),
    ("u_lane0.", "lane 0"),
    ("u_lane1.", "lane 1"),
    ("u_lane2.", "lane 2"),
    ("u_lane3.", "lane 3"),
    ("u_outbuf.", "output buffer"),
    ("u_reset_pipe.", "reset pipe"),
]
WRAPPERS = ("u_geometry.", "u_weight_lo.", "u_weight_hi.", "u_ring.u_ring_")
REPAIR = [
    (r"hold\d+$", "hold buffers (hold*)"),
    (r"(rebuffer|fanout|load_slew|max_cap)\d+$", "repair buffers (rebuffer*, fanout*, load_slew*, max_cap*)"),
    (r"(input|output)\d+$", "port buffers (input*, output*)"),
]


def named_unit(name, cell):
    if is_macro(cell):
        return None
    if name.startswith(WRAPPERS):
        return "SRAM wrapper tie cells" if "tie" in cell else None
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if is_flop(cell):
        return "top-level glue"
    return None


def trace_units(instances, find, loads, outputs, inputs, anchor, transparent):
    forward = {}

    def reach(name):
        if name in forward:
            return forward[name]
        forward[name] = collections.Counter()
        total = collections.Counter()
        for net in outputs.get(name, []):
            for load, pin in loads.get(net, []):
                if load == "":
                    total["top-level glue"] += 1
                elif load in anchor:
                    total[anchor[load]] += 1
                elif load in transparent:
                    total.update(reach(load))
        forward[name] = total
        return total

    sys.setrecursionlimit(1000000)
    return reach


# Write reStructuredText tables

def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off power run")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", help="routed netlist (default RUN/layout/final.v)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty for pin directions (default the typical standard cells and RUN/power/macro*.lib)")
    parser.add_argument("--out", required=True, help="reStructuredText output")
    arguments = parser.parse_args()
    run = arguments.run
    netlist = arguments.netlist or os.path.join(run, "layout", "final.v")

    # Load inputs
    report = read_report(os.path.join(run, "report.json"))
    figures = report["figures"]
    progress("read report.json, power_mw %.3f" % figures["power_mw"])
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    progress("read %d instances from instances.tsv" % len(power))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    progress("read %d activity entries" % len(activity))
    libraries = arguments.liberty
    if not libraries:
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        libraries = [os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
        libraries += sorted(glob.glob(os.path.join(run, "power", "macro*.lib")))
    for path in libraries:
        if not os.path.isfile(path):
            fail("missing Liberty %s" % path)
    directions = read_liberty(libraries)
    ports, cells, aliases = read_netlist(netlist)
    progress("read %d instances and %d port bits from %s" % (len(cells), len(ports), netlist))

    # Match layout, netlist and power table
    placed = read_components(os.path.join(run, "layout", "final.def"))
    progress("read %d components from final.def" % len(placed))
    missing = [name for name in placed if name not in power]
    extra = [name for name in power if name not in placed]
    if missing:
        fail("instances.tsv lacks %d of the %d layout components (first %s): truncated or from another layout"
             % (len(missing), len(placed), missing[0]))
    if extra:
        fail("instances.tsv has %d instances not in the layout (first %s)" % (len(extra), extra[0]))
    missing = [name for name in cells if name not in power]
    if missing:
        fail("instances.tsv lacks %d netlist instances (first %s)" % (len(missing), missing[0]))
    for name, (cell, _) in power.items():
        if name not in cells and "fill" not in cell:
            fail("%s (%s) is in the layout but neither in the netlist nor a fill cell" % (name, cell))
    for name, (cell, _) in cells.items():
        if power[name][0] != cell:
            fail("%s is %s in the netlist and %s in instances.tsv" % (name, cell, power[name][0]))
    find, drivers, loads, outputs, inputs = build_graph(ports, cells, aliases, directions)
    clock_rate = activity["clk"][0]
    cycle_rate = clock_rate / 2.0
    cycles = figures["workload_ns"] * 1e-9 * cycle_rate
    progress("clock %.4g toggles/s, %.1f MHz, %.0f workload cycles" % (clock_rate, cycle_rate / 1e6, cycles))

    # Trace the clock network
    clock_net = find("clk")
    net_gate = {clock_net: None}
    tree_cells = set()
    gate_cells = set()
    flop_gate = {}
    macro_clock_pins = []
    stray_loads = []
    queue = [clock_net]
    while queue:
        net = queue.pop()
        gate = net_gate[net]
        for load, pin in loads.get(net, []):
            if load == "":
                stray_loads.append((net, "port " + pin))
                continue
            cell = cells[load][0]
            if is_repeater(cell) or (is_clock_gate(cell) and pin == "CLK"):
                # A repeater passes its net's gate on, a clock gate starts its own
                owner = gate
                if is_repeater(cell):
                    tree_cells.add(load)
                else:
                    gate_cells.add(load)
                    owner = load
                for out in outputs[load]:
                    if out not in net_gate:
                        net_gate[out] = owner
                        queue.append(out)
            elif is_flop(cell) and pin == "CLK":
                flop_gate[load] = gate
            elif is_macro(cell) and pin.endswith("_CLK"):
                macro_clock_pins.append((load, pin))
            else:
                stray_loads.append((net, "%s.%s" % (load, pin)))
    flops = [name for name, (cell, _) in cells.items() if is_flop(cell)]
    unclocked = [name for name in flops if name not in flop_gate]
    if unclocked:
        fail("%d flops are not reached from clk (first %s)" % (len(unclocked), unclocked[0]))
    progress("clock network: %d buffers and inverters, %d clock gates, %d flops, %d macro clock pins"
             % (len(tree_cells), len(gate_cells), len(flop_gate), len(macro_clock_pins)))
    for net, where in stray_loads:
        progress("note: clock net %s also reaches %s" % (net, where))

    # Compare tree names with the structure
    tap_gates = {name for name in gate_cells if re.search(r"_tap\d+$", name)}
    named_tree = {name for name in cells if name.startswith(("clkbuf_", "clock_"))}
    off_tree = sorted(named_tree - tree_cells)
    unnamed_tree = sorted(tree_cells - named_tree)
    progress("tree cells by name %d, by structure %d, named but off the clock network %d, on it but named otherwise %d"
             % (len(named_tree), len(tree_cells), len(off_tree), len(unnamed_tree)))
    for name in off_tree[:10]:
        progress("note: %s (%s) is named as a tree cell but drives no clock net" % (name, cells[name][0]))
    for name in unnamed_tree[:10]:
        progress("note: %s (%s) buffers the clock but is not named as a tree cell" % (name, cells[name][0]))

    # Assign every instance a row
    row_of = {}
    clock_row = "clock tree (buffers, inverters and gate copies)"
    for name in tree_cells | tap_gates:
        row_of[name] = clock_row
    for name, (cell, _) in cells.items():
        if name in row_of:
            continue
        if is_macro(cell):
            row_of[name] = "SRAM " + name
            continue
        if re.match(r"(FILLER|TAP|DECAP|WELLTAP|PHY)_", name) or "fill" in cell or "decap" in cell:
            row_of[name] = "fill and decap cells"
            continue
        unit = named_unit(name, cell)
        if unit:
            row_of[name] = unit
            continue
        for pattern, row in REPAIR:
            if re.match(pattern, name):
                row_of[name] = row
                break
    # Anchor on registers, ports and the ring macros
    # The ring's macro enables are formed inside the ring unit, while the weight and geometry macros sit at the
    # top with their inputs formed in the units that drive them, so logic that reaches only those macros is
    # traced back to its drivers instead.
    anchor = {name: row for name, row in row_of.items()
              if row in {unit for _, unit in UNITS} | {"top-level glue"} or row.startswith("SRAM u_ring.")}
    traced = [name for name in cells if name not in row_of]
    transparent = set(traced) | {name for name, row in row_of.items()
                                 if row.startswith(("hold", "repair", "port"))}
    anchor_rows = {unit for _, unit in UNITS} | {"top-level glue"}
    reach = trace_units(cells, find, loads, outputs, inputs, anchor, transparent)
    shared = 0
    shared_power = 0.0
    for name in traced:
        counts = reach(name)
        if counts:
            best = max(sorted(counts), key=lambda unit: counts[unit])
            if best.startswith("SRAM "):
                best = "ring logic"
            row_of[name] = best
            if len(counts) > 1:
                shared += 1
                shared_power += power[name][1][3]
    # Trace the rest back to their drivers
    backward = 0
    changed = True
    while changed:
        changed = False
        for name in traced:
            if name in row_of:
                continue
            counts = collections.Counter()
            for pin, net in inputs.get(name, []):
                driver = drivers.get(net, ("", ""))[0]
                # Look through repair buffers
                for _ in range(100):
                    if driver and row_of.get(driver, "").startswith(("hold", "repair", "port")) and inputs[driver]:
                        driver = drivers.get(inputs[driver][0][1], ("", ""))[0]
                    else:
                        break
                if driver == "":
                    counts["top-level glue"] += 1
                elif driver in row_of and row_of[driver] in anchor_rows:
                    counts[row_of[driver]] += 1
            if counts:
                row_of[name] = max(sorted(counts), key=lambda unit: counts[unit])
                backward += 1
                changed = True
    for name in traced:
        if name not in row_of:
            row_of[name] = "other (unclassified)"
            progress("note: %s (%s) reaches no register and has no traced driver, counted as other"
                     % (name, cells[name][0]))
    progress("traced %d cells that reach no register back to their drivers" % backward)
    progress("traced %d unnamed logic cells to units by their fan-out, %d of them (%.3f mW) reach several units"
             % (len(traced), shared, shared_power * 1e3))
    remapped = [name for name in traced if name.startswith(("remap", "eco_"))]
    progress("%d cells named remap* or eco* are logic and were traced into units with the rest" % len(remapped))

    # Sum by row
    for name, (cell, _) in power.items():
        if name not in cells:
            row_of[name] = "fill and decap cells"
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        row = sums[row_of[name]]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]
    order = [unit for _, unit in UNITS] + ["top-level glue", "SRAM wrapper tie cells", clock_row]
    order += [row for _, row in REPAIR] + ["fill and decap cells"]
    order += sorted(row for row in sums if row.startswith("SRAM u_"))
    order += ["other (unclassified)"]
    for row in sums:
        if row not in order:
            fail("row %s has no place in the table" % row)
    table_total = sum(sums[row][4] for row in sums) * 1e3
    tsv_total = sum(values[3] for _, values in power.values()) * 1e3
    if abs(table_total - tsv_total) > TOLERANCE_MW:
        fail("unit table sums to %.4f mW, instances.tsv to %.4f mW" % (table_total, tsv_total))
    if sum(row[0] for row in sums.values()) != len(power):
        fail("unit table counts %d instances, instances.tsv has %d" % (sum(row[0] for row in sums.values()), len(power)))
    progress("unit table %.4f mW, instances.tsv %.4f mW, report.json power_mw %.4f mW (difference %+.4f mW)"
             % (table_total, tsv_total, figures["power_mw"], tsv_total - figures["power_mw"]))

    out = []
    out.append("Power breakdown\n===============\n\n")
    out.append("Generated by scripts/power_breakdown.py from the sign-off run in %s (netlist %s).\n"
               "Figures are in mW on the workload at %.1f MHz, %.0f cycles.\n\n"
               % (os.path.abspath(run), os.path.abspath(netlist), cycle_rate / 1e6, cycles))

    # Table a
    out.append("Sign-off figures\n----------------\n\n")
    rows = [[label, "%.3f" % figures[key]] for key, label in FIGURES]
    rows.append(["total (power_mw)", "%.3f" % figures["power_mw"]])
    out.append(rst_table(["group", "mW"], rows) + "\n")
    rows = [[label, "%.3f" % figures[key]] for key, label in KINDS]
    rows.append(["total (power_mw)", "%.3f" % figures["power_mw"]])
    out.append(rst_table(["kind", "mW"], rows) + "\n")
    group_sum = sum(figures[key] for key, _ in FIGURES)
    progress("groups sum to %.4f mW, kinds to %.4f mW, power_mw %.4f mW"
             % (group_sum, sum(figures[key] for key, _ in KINDS), figures["power_mw"]))

    # Table b
    out.append("Power by unit\n-------------\n\n")
    out.append("Unnamed logic cells of the flat netlist are counted with the unit of the registers, ring macros "
               "or output ports that their fan-out reaches, through logic and repair buffers (%d cells, %.3f mW "
               "reach several units and go to the one reached most often). Cells that reach none of these, such as "
               "the inputs of the weight and geometry macros, are counted with the unit that drives them (%d "
               "cells). The clock tree row holds the buffers and inverters found on the clock network and the gate "
               "copies named ``*_tap<N>``.\n\n"
               % (shared, shared_power * 1e3, backward))
    rows = []
    for row in order:
        if row not in sums and row != "other (unclassified)":
            continue
        count, internal, switching, leakage, total = sums.get(row, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([row, count, "%.3f" % (internal * 1e3), "%.3f" % (switching * 1e3),
                     "%.4f" % (leakage * 1e3), "%.3f" % (total * 1e3)])
    rows.append(["total", len(power), "%.3f" % (sum(r[1] for r in sums.values()) * 1e3),
                 "%.3f" % (sum(r[2] for r in sums.values()) * 1e3),
                 "%.4f" % (sum(r[3] for r in sums.values()) * 1e3), "%.3f" % table_total])
    out.append(rst_table(["unit", "instances", "internal", "switching", "leakage", "total"], rows) + "\n")
    out.append("The table sums to %.3f mW, instances.tsv to %.3f mW and report.json gives %.3f mW (difference "
               "%+.4f mW).\n\n" % (table_total, tsv_total, figures["power_mw"], tsv_total - figures["power_mw"]))

    # Flop activity
    def flop_figures(name):
        clock_pin = activity.get(name + ".CLK")
        data_pin = activity.get(name + ".Q")
        if clock_pin is None or data_pin is None:
            fail("no activity for %s.CLK or %s.Q" % (name, name))
        edges = clock_pin[0] / 2.0
        unchanged = max(0.0, edges - data_pin[0])
        return edges / cycle_rate, unchanged / cycle_rate, power[name][1][3]

    flop_data = {name: flop_figures(name) for name in flops}

    # Table c
    out.append("Registers behind each clock gate\n--------------------------------\n\n")
    out.append("Clocked and unchanged figures are bit-cycles per clock cycle. Unchanged is the clock edges less "
               "the output toggles of each flop. Copies of one gate (``*_tap<N>``) are grouped.\n\n")
    groups = collections.OrderedDict()
    for gate in sorted(gate_cells):
        base = re.sub(r"_tap\d+$", "", gate)
        groups.setdefault(base, []).append(gate)
    rows = []
    gate_total = [0, 0.0, 0.0, 0.0]
    for base, members in list(groups.items()) + [("free tree (no gate)", [None])]:
        members_flops = [name for name in flops if flop_gate[name] in members]
        clocked = sum(flop_data[name][0] for name in members_flops)
        unchanged = sum(flop_data[name][1] for name in members_flops)
        sequential = sum(flop_data[name][2] for name in members_flops)
        if members == [None]:
            duty = "1 (free)"
        else:
            duties = sorted({activity.get(member + ".GATE", (0.0, float("nan")))[1] for member in members})
            duty = "%.4f" % duties[0] if len(duties) == 1 else "%.4f-%.4f" % (duties[0], duties[-1])
        rows.append([base, len(members) if members != [None] else "-", len(members_flops), duty,
                     "%.1f" % clocked, "%.1f" % unchanged, "%.3f" % (sequential * 1e3)])
        gate_total[0] += len(members_flops)
        gate_total[1] += clocked
        gate_total[2] += unchanged
        gate_total[3] += sequential
        progress("gate %s: %d cells, %d flops, clocked %.1f, unchanged %.1f bit-cycles per cycle"
                 % (base, len(members) if members != [None] else 0, len(members_flops), clocked, unchanged))
    rows.append(["total", len(gate_cells), gate_total[0], "", "%.1f" % gate_total[1], "%.1f" % gate_total[2],
                 "%.3f" % (gate_total[3] * 1e3)])
    if gate_total[0] != len(flops):
        fail("gate table counts %d flops of %d" % (gate_total[0], len(flops)))
    out.append(rst_table(["gate", "cells", "flops", "enable duty", "clocked", "unchanged", "flop mW"], rows) + "\n")

    # Table d
    out.append("Registers by name\n-----------------\n\n")
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in flops:
        register = re.sub(r"\$_[A-Za-z0-9_]*$", "", name)
        register = re.sub(r"\[\d+\]", "", register)
        entry = registers[register]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += flop_data[name][index]
    ranked = sorted(registers.items(), key=lambda item: (-item[1][2], item[0]))
    out.append("The %d registers with the most unchanged bit-cycles, of %d, then the totals, then the lane "
               "registers of the row term and the weight pipe.\n\n" % (min(TOP_REGISTERS, len(ranked)), len(ranked)))
    rows = []
    for register, entry in ranked[:TOP_REGISTERS]:
        rows.append([register, entry[0], "%.1f" % entry[1], "%.1f" % entry[2], "%.3f" % (entry[3] * 1e3)])
    totals = [sum(entry[index] for entry in registers.values()) for index in range(4)]
    rows.append(["total (%d registers)" % len(registers), totals[0], "%.1f" % totals[1], "%.1f" % totals[2],
                 "%.3f" % (totals[3] * 1e3)])
    for lane in range(4):
        for register in ["token_vsq_q", "vsq_plus_one", "vsq_plus_one_q"] + ["weight_%d" % n for n in range(2, 6)]:
            key = "u_lane%d.%s" % (lane, register)
            entry = registers.get(key)
            if entry is None:
                rows.append([key, "not in netlist", "", "", ""])
                progress("note: no flops named %s" % key)
            else:
                rows.append([key, entry[0], "%.1f" % entry[1], "%.1f" % entry[2], "%.3f" % (entry[3] * 1e3)])
    out.append(rst_table(["register", "bits", "clocked", "unchanged", "mW"], rows) + "\n")
    progress("registers: %d bits, clocked %.1f, unchanged %.1f bit-cycles per cycle, %.3f mW"
             % (totals[0], totals[1], totals[2], totals[3] * 1e3))

    # Table e
    out.append("SRAM accesses\n-------------\n\n")
    out.append("Duty of each port enable from the activity file, as accesses per clock cycle, and accesses over "
               "the workload. An enable pin that is tied or shares the net of another enable is resolved from the "
               "netlist. Where read and write enables are separate nets, only bounds follow from duties.\n\n")
    tie_value = {}
    for name, (cell, pins) in cells.items():
        if "tielo" in cell or "tiehi" in cell:
            for net in outputs[name]:
                tie_value[net] = 1 if "tiehi" in cell else 0
    rows = []
    for name in sorted(name for name, (cell, _) in cells.items() if is_macro(cell)):
        pins = cells[name][1]
        for port in ("A", "B"):
            if port + "_MEN" not in pins:
                continue

            def level(pin):
                net = find(pins[port + "_" + pin])
                if net in tie_value:
                    return net, float(tie_value[net])
                entry = activity.get("%s.%s_%s" % (name, port, pin))
                if entry is None:
                    fail("no activity for %s.%s_%s" % (name, port, pin))
                return net, entry[1]

            men_net, men = level("MEN")
            ren_net, ren = level("REN")
            wen_net, wen = level("WEN")
            if wen == 0.0 and wen_net in tie_value:
                reads, writes, basis = men if (ren_net == men_net or ren == 1.0) else min(men, ren), 0.0, "exact"
                if not (ren_net == men_net or ren == 1.0):
                    basis = "upper bound"
            elif ren == 0.0 and ren_net in tie_value:
                reads, writes, basis = 0.0, men if wen_net == men_net else min(men, wen), "exact"
                if wen_net != men_net:
                    basis = "upper bound"
            else:
                writes = min(men, wen)
                reads = max(0.0, men - writes)
                basis = "writes at most, reads at least"
            rows.append([name, port, "%.4f" % men, "%.4f" % reads, "%.4f" % writes, "%.0f" % (reads * cycles),
                         "%.0f" % (writes * cycles), basis])
            progress("sram %s port %s: enable duty %.4f, reads %.4f, writes %.4f per cycle (%s)"
                     % (name, port, men, reads, writes, basis))
    out.append(rst_table(["macro", "port", "enable", "reads", "writes", "reads total", "writes total", "basis"],
                         rows) + "\n")

    with open(arguments.out, "w") as handle:
        handle.write("".join(out))
    progress("wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print("power_breakdown: FAIL: %s" % error, file=sys.stderr, flush=True)
        sys.exit(1)
