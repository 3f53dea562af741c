#!/usr/bin/env python3
# Power of two sign-off runs by cause: the clock network by tree level and cell class, with the switching
# power of its nets split into wire and pin capacitance, the hold buffers by the endpoint class that they
# serve, and the rest of the logic by class and unit, side by side with the difference.

import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (BreakdownError, build_graph, fail, is_clock_gate, is_flop, is_macro,  # noqa: E402
                             is_repeater, liberty_lines, read_instances, read_liberty, read_netlist, read_report,
                             rst_table)

TOLERANCE_MW = 0.01


def progress(text):
    print("power_causes: " + text, flush=True)


# Pin capacitance from Liberty, the larger of the rise and fall values where the pin gives them
def read_pin_caps(paths):
    caps = {}
    for cell, pin, line in liberty_lines(paths):
        match = re.match(r'\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([0-9.eE+-]+)', line)
        if match and cell and pin:
            key = (cell, pin)
            caps[key] = max(caps.get(key, 0.0), float(match.group(2)))
    return caps


# Wire capacitance of each net from a SPEF written without pin capacitance
def read_wire_caps(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    names = {}
    caps = {}
    in_map = False
    pin_cap_none = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" in line:
                pin_cap_none = True
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail("%s: unparsed line %s" % (path, line.strip()[:80]))
                caps[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2])
    if not pin_cap_none:
        fail("%s does not say PIN_CAP NONE, so its net capacitance may hold pin capacitance" % path)
    if not caps:
        fail("%s holds no nets" % path)
    return caps


# Class of each clock network cell by its name and place in the tree
def clock_class(name, cell, drives_macro_only):
    if is_clock_gate(cell):
        return "clock gates (originals and copies)"
    if re.match(r"clock_(root|lead|strip|spine)", name):
        return "trunk: root, lead, strip and spine"
    if name.startswith("clock_branch"):
        return "trunk: branches to the band taps"
    if name.startswith("clock_west"):
        return "trunk: runs to the west-column taps"
    if name.startswith("clock_tap"):
        return "taps"
    if name.startswith("clock_macro"):
        return "SRAM branch buffers"
    if name.startswith("clock_pad"):
        return "SRAM delay buffers" if drives_macro_only else "tap delay buffers"
    if name.startswith(("clkbuf_", "clkload", "clkinv")):
        return "leaf drivers (tree builder)"
    return "other cells on the clock network"


CLOCK_ORDER = ["trunk: root, lead, strip and spine", "trunk: branches to the band taps",
               "trunk: runs to the west-column taps", "taps", "tap delay buffers", "SRAM branch buffers",
               "SRAM delay buffers", "leaf drivers (tree builder)", "clock gates (originals and copies)",
               "other cells on the clock network"]
HOLD_CLASSES = ["scan inputs (SCD)", "data inputs (D)", "other register pins", "SRAM inputs", "output ports",
                "logic"]


class Run:
    def __init__(self, label, folder, trace):
        self.label = label
        self.folder = folder
        report = read_report(os.path.join(folder, "report.json"))
        self.figures = report["figures"]
        self.power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        libraries = [os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
        libraries += sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
        for path in libraries:
            if not os.path.isfile(path):
                fail("missing Liberty %s" % path)
        self.directions = read_liberty(libraries)
        self.pin_caps = read_pin_caps(libraries)
        ports, self.cells, aliases = read_netlist(os.path.join(folder, "layout", "final.v"))
        self.find, self.drivers, self.loads, self.outputs, self.inputs = build_graph(
            ports, self.cells, aliases, self.directions)
        self.wire_caps = read_wire_caps(os.path.join(folder, "parasitics", "typ_1p20V_25C.spef"))
        for name in self.cells:
            if name not in self.power:
                fail("%s: instances.tsv lacks the netlist instance %s" % (label, name))
        self.trace = self.read_trace(trace) if trace else None
        progress("%s: %d instances, %d nets with wire capacitance, power_mw %.3f"
                 % (label, len(self.cells), len(self.wire_caps), self.figures["power_mw"]))

    # ECO buffers of a hold trace with the slack before the ECO of each pin that they drive
    def read_trace(self, folder):
        buffers = collections.defaultdict(list)
        slack = {}
        target = None
        for path in ["eco_buffers.tsv", "end_pin_slack.tsv", "target.txt"]:
            if not os.path.isfile(os.path.join(folder, path)):
                fail("missing %s in the hold trace %s" % (path, folder))
        with open(os.path.join(folder, "eco_buffers.tsv")) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail("%s/eco_buffers.tsv line %d has %d fields" % (folder, number, len(fields)))
                buffers[fields[0]].extend(fields[3].replace("\\", "").split())
        with open(os.path.join(folder, "end_pin_slack.tsv")) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail("%s/end_pin_slack.tsv line %d has %d fields" % (folder, number, len(fields)))
                slack[fields[0].replace("\\", "")] = float(fields[1])
        with open(os.path.join(folder, "target.txt")) as handle:
            match = re.search(r"([0-9.]+)", handle.read())
            if not match:
                fail("%s/target.txt holds no target" % folder)
            target = float(match.group(1))
        return buffers, slack, target

    def mw(self, name):
        return [value * 1e3 for value in self.power[name][1]]

    def net_caps(self, net):
        wire = self.wire_caps.get(net)
        if wire is None:
            return None
        pins = 0.0
        for load, pin in self.loads.get(net, []):
            if load == "":
                continue
            cell = self.cells[load][0]
            pins += self.pin_caps.get((cell, pin.split("[")[0]), self.pin_caps.get((cell, pin), 0.0))
        return wire, pins

    # Clock network: every cell from the clock port through repeaters and gate clock pins
    def clock_network(self):
        clock_net = self.find("clk")
        seen = {clock_net}
        queue = [clock_net]
        network = set()
        while queue:
            net = queue.pop()
            for load, pin in self.loads.get(net, []):
                if load == "":
                    continue
                cell = self.cells[load][0]
                if is_repeater(cell) or (is_clock_gate(cell) and pin == "CLK"):
                    network.add(load)
                    for out in self.outputs[load]:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        return network

    # Pins that a cell reaches through the cells that pass() lets through, with "" for a port
    def fanout_sinks(self, name, passes):
        sinks = []
        stack = [name]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for net in self.outputs[current]:
                for load, pin in self.loads.get(net, []):
                    if load and passes(load):
                        stack.append(load)
                    else:
                        sinks.append((load, pin))
        return sinks

    def reaches_macros_only(self, name, network):
        sinks = self.fanout_sinks(name, lambda load: load in network)
        return bool(sinks) and all(load and is_macro(self.cells[load][0]) for load, _ in sinks)

    def clock_table(self):
        network = self.clock_network()
        rows = collections.OrderedDict((key, [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]) for key in CLOCK_ORDER)
        missing_wire = 0
        for name in network:
            cell = self.cells[name][0]
            key = clock_class(name, cell, name.startswith("clock_pad") and self.reaches_macros_only(name, network))
            internal, switching, leakage, total = self.mw(name)
            wire = pins = 0.0
            for net in self.outputs[name]:
                caps = self.net_caps(net)
                if caps is None:
                    missing_wire += 1
                    continue
                wire += caps[0]
                pins += caps[1]
            share = wire / (wire + pins) if wire + pins > 0 else 0.0
            row = rows[key]
            row[0] += 1
            row[1] += internal
            row[2] += switching * share
            row[3] += switching * (1.0 - share)
            row[4] += leakage
            row[5] += total
        if missing_wire:
            fail("%s: %d clock nets have no wire capacitance in the SPEF" % (self.label, missing_wire))
        self.network = network
        return rows

    # Class of the pins that a hold buffer serves, found through any hold buffers behind it
    def sink_classes(self, name):
        counts = collections.Counter()
        for load, pin in self.fanout_sinks(name, lambda load: re.match(r"hold\d+$", load)):
            cell = self.cells[load][0] if load else None
            if not load:
                counts["output ports"] += 1
            elif is_macro(cell):
                counts["SRAM inputs"] += 1
            elif is_flop(cell):
                counts["scan inputs (SCD)" if pin == "SCD" else "data inputs (D)" if pin == "D"
                       else "other register pins"] += 1
            else:
                counts["logic"] += 1
        return counts

    # Pins at the end of a chain of ECO buffers
    def end_pins(self, name, buffers):
        ends = []
        stack = [name]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for pin in buffers[current]:
                instance = pin.rsplit("/", 1)[0]
                if instance in buffers:
                    stack.append(instance)
                else:
                    ends.append(pin)
        return ends

    def hold_table(self):
        holds = [name for name in self.cells if re.match(r"hold\d+$", name)]
        rows = collections.OrderedDict((key, [0.0, 0.0]) for key in HOLD_CLASSES)
        padding = [0, 0.0, 0, 0.0]
        for name in holds:
            counts = self.sink_classes(name)
            total = self.mw(name)[3]
            size = sum(counts.values())
            if not size:
                fail("%s: hold buffer %s drives nothing" % (self.label, name))
            for key, count in counts.items():
                rows[key][0] += count / size
                rows[key][1] += total * count / size
        if self.trace:
            buffers, slack, target = self.trace
            for name, pins in buffers.items():
                if name not in self.cells:
                    fail("%s: the trace's ECO buffer %s is not in the netlist" % (self.label, name))
                total = self.mw(name)[3]
                pins = self.end_pins(name, buffers)
                met = [pin for pin in pins if pin in slack and slack[pin] >= target]
                unknown = [pin for pin in pins if pin not in slack]
                if unknown:
                    fail("%s: no slack before the ECO for %s" % (self.label, unknown[0]))
                if len(met) == len(pins):
                    padding[0] += 1
                    padding[1] += total
                else:
                    padding[2] += 1
                    padding[3] += total
        return holds, rows, padding

    # Everything else by class and unit
    def other_table(self):
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, values) in self.power.items():
            if name in self.network or re.match(r"hold\d+$", name):
                continue
            if is_macro(cell):
                key = "SRAM macros"
            elif "fill" in cell or "decap" in cell:
                key = "fill and decap cells"
            elif is_flop(cell):
                key = "registers" if not name.startswith("spare_") else "spare cells"
            elif name.startswith("spare_"):
                key = "spare cells"
            elif re.match(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$", name):
                key = "repair buffers (rebuffer, fanout, load_slew, max_cap)"
            elif re.match(r"(input|output)\d+$", name):
                key = "port buffers (input, output)"
            elif name.startswith("operand_"):
                key = "operand fanout buffers"
            else:
                unit = name.split(".")[0] if "." in name else "top level"
                key = "logic: " + unit
            row = rows[key]
            row[0] += 1
            row[1] += values[0] * 1e3
            row[2] += values[1] * 1e3
            row[3] += values[3] * 1e3
        return rows


def fmt(value):
    return "%.3f" % value


def main():
    parser = argparse.ArgumentParser(description="Power of two sign-off runs by cause")
    parser.add_argument("--old", required=True, help="label=sign-off folder of the earlier release")
    parser.add_argument("--new", required=True, help="label=sign-off folder of the later release")
    parser.add_argument("--old-trace", help="hold trace folder of the earlier release's ECO")
    parser.add_argument("--new-trace", help="hold trace folder of the later release's ECO")
    parser.add_argument("--out", required=True, help="reStructuredText output")
    arguments = parser.parse_args()
    runs = []
    for spec, trace in [(arguments.old, arguments.old_trace), (arguments.new, arguments.new_trace)]:
        if "=" not in spec:
            fail("%s is not label=folder" % spec)
        label, folder = spec.split("=", 1)
        runs.append(Run(label, folder, trace))
    old, new = runs
    out = ["Power by cause\n==============\n\n",
           "Generated by scripts/power_causes.py from the sign-off runs %s (%s) and %s (%s), on the workload at "
           "the typical corner. Figures in mW.\n\n" % (old.label, old.folder, new.label, new.folder)]

    # Sign-off groups
    groups = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]
    rows = [[key, fmt(old.figures[key]), fmt(new.figures[key]), "%+.3f" % (new.figures[key] - old.figures[key])]
            for key in groups]
    out.append("Sign-off groups\n---------------\n\n")
    out.append(rst_table(["figure", old.label, new.label, "difference"], rows) + "\n")

    # Clock network
    tables = [run.clock_table() for run in runs]
    out.append("Clock network\n-------------\n\n")
    out.append("Every cell reached from the clock port through buffers, inverters and clock gate clock pins, by "
               "its place in the tree. Switching power is that of the net that a cell drives, split by the net's "
               "wire capacitance in the typical SPEF against the input capacitance of its loads in the typical "
               "Liberty. The clock pins of registers and SRAMs draw their internal power in the sequential and "
               "macro groups, not here.\n\n")
    rows = []
    sums = [[0.0] * 7 for _ in runs]
    for key in CLOCK_ORDER:
        old_row, new_row = tables[0][key], tables[1][key]
        if not old_row[0] and not new_row[0]:
            continue
        for index, row in enumerate([old_row, new_row]):
            for column in range(6):
                sums[index][column] += row[column]
        rows.append([key, old_row[0], new_row[0], fmt(old_row[1]), fmt(new_row[1]), fmt(old_row[2]), fmt(new_row[2]),
                     fmt(old_row[3]), fmt(new_row[3]), fmt(old_row[5]), fmt(new_row[5]),
                     "%+.3f" % (new_row[5] - old_row[5])])
    rows.append(["total", int(sums[0][0]), int(sums[1][0]), fmt(sums[0][1]), fmt(sums[1][1]), fmt(sums[0][2]),
                 fmt(sums[1][2]), fmt(sums[0][3]), fmt(sums[1][3]), fmt(sums[0][5]), fmt(sums[1][5]),
                 "%+.3f" % (sums[1][5] - sums[0][5])])
    label = lambda text: [text + " " + old.label, text + " " + new.label]  # noqa: E731
    out.append(rst_table(["class"] + label("cells") + label("internal") + label("wire sw.") + label("pin sw.")
                         + label("total") + ["difference"], rows) + "\n")
    for run, table in zip(runs, tables):
        total = sum(row[5] for row in table.values())
        progress("%s: clock network %.3f mW against the clock group of %.3f mW" % (run.label, total,
                                                                                    run.figures["clock_power_mw"]))

    # Hold buffers
    out.append("Hold buffers\n------------\n\n")
    out.append("Every cell named by the hold repair (``hold<N>``), from the clock tree stage and the routed ECO. A "
               "buffer is shared among the pins that it reaches through any hold buffers behind it, by their "
               "count.\n\n")
    holds = [run.hold_table() for run in runs]
    rows = []
    for key in HOLD_CLASSES:
        old_row, new_row = holds[0][1][key], holds[1][1][key]
        rows.append([key, "%.0f" % old_row[0], "%.0f" % new_row[0], fmt(old_row[1]), fmt(new_row[1]),
                     "%+.3f" % (new_row[1] - old_row[1])])
    totals = [sum(row[1] for row in hold[1].values()) for hold in holds]
    rows.append(["total", len(holds[0][0]), len(holds[1][0]), fmt(totals[0]), fmt(totals[1]),
                 "%+.3f" % (totals[1] - totals[0])])
    out.append(rst_table(["endpoint class", "buffers " + old.label, "buffers " + new.label, "mW " + old.label,
                          "mW " + new.label, "difference"], rows) + "\n")
    for run, hold in zip(runs, holds):
        if run.trace:
            padding = hold[2]
            out.append("%s: of the routed ECO's %d buffers, %d (%.3f mW) drive only pins that met the repair target "
                       "of %.2f ns before the ECO, and %d (%.3f mW) drive at least one pin below it.\n\n"
                       % (run.label, padding[0] + padding[2], padding[0], padding[1], run.trace[2], padding[2],
                          padding[3]))

    # The rest
    out.append("Other cells\n-----------\n\n")
    others = [run.other_table() for run in runs]
    keys = sorted(set(others[0]) | set(others[1]))
    rows = []
    for key in keys:
        old_row, new_row = others[0].get(key, [0, 0.0, 0.0, 0.0]), others[1].get(key, [0, 0.0, 0.0, 0.0])
        rows.append([key, old_row[0], new_row[0], fmt(old_row[2]), fmt(new_row[2]), fmt(old_row[3]), fmt(new_row[3]),
                     "%+.3f" % (new_row[3] - old_row[3])])
    out.append(rst_table(["class", "cells " + old.label, "cells " + new.label, "switching " + old.label,
                          "switching " + new.label, "total " + old.label, "total " + new.label, "difference"], rows)
               + "\n")

    # Closure of the sums
    for run, table, hold, other in zip(runs, tables, holds, others):
        total = sum(row[5] for row in table.values()) + sum(row[1] for row in hold[1].values()) + \
            sum(row[3] for row in other.values())
        tsv = sum(values[3] for _, values in run.power.values()) * 1e3
        if abs(total - tsv) > TOLERANCE_MW:
            fail("%s: the tables sum to %.4f mW, instances.tsv to %.4f mW" % (run.label, total, tsv))
        out.append("%s: the tables sum to %.3f mW, instances.tsv to %.3f mW, sign-off gives %.3f mW.\n\n"
                   % (run.label, total, tsv, run.figures["power_mw"]))
        progress("%s: tables %.4f mW, instances.tsv %.4f mW, power_mw %.4f mW" % (run.label, total, tsv,
                                                                                   run.figures["power_mw"]))
    with open(arguments.out, "w") as handle:
        handle.write("".join(out))
    progress("wrote %s" % arguments.out)


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print("power_causes: FAIL: %s" % error)
        sys.exit(1)
