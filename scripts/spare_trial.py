#!/usr/bin/env python3
# Routed spare claims against the reach calculation
import argparse
import re
import sys

from spare_reach import PIN_PF, WIRE_FF_PER_UM, WIRE_OHM_PER_UM, Liberty


def log(message):
    print(f"spare_trial: {message}", flush=True)


class TrialError(Exception):
    pass


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) not in (6, 7):
                raise TrialError(f"unparsed line in {path}: {line.strip()}")
            spare, pin, direction, net, length, driver = words[:6]
            pins.append({"spare": spare, "pin": pin, "direction": direction, "net": net, "length": float(length),
                         "driver": driver, "loads": words[6].split(",") if len(words) == 7 else []})
    return pins


def read_start(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            net, length = line.split()
            lengths[net] = float(length)
    return lengths


# The slow path through each spare: the lines before, at and after its output
def read_paths(path):
    paths = {}
    current = None
    row = re.compile(r"^\s*(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("spare "):
                _word, name, output = line.split()
                current = {"name": name, "output": output, "rows": []}
                paths[name] = current
                continue
            match = row.match(line)
            if match and current is not None:
                current["rows"].append({"delay": float(match.group(3)), "pin": match.group(5), "cell": match.group(6),
                                        "load": match.group(1) is None})
    return paths


# Spare arc and the wires of its two legs, by the reach calculation's model
def predicted(liberty, driver_cell, spare_cell, load_cell, input_um, output_um, scale, derate):
    input_wire = input_um * WIRE_FF_PER_UM * scale / 1000.0
    output_wire = output_um * WIRE_FF_PER_UM * scale / 1000.0
    _delay, driver_slew = liberty.arc(driver_cell, 0.006 + input_wire + PIN_PF, 0.1)
    spare_delay, _slew = liberty.arc(spare_cell, output_wire + PIN_PF, driver_slew)
    wire_delay = sum((0.5 * length * WIRE_OHM_PER_UM * wire + length * WIRE_OHM_PER_UM * PIN_PF) * 1e-3
                     for length, wire in ((input_um, input_wire), (output_um, output_wire)))
    return (spare_delay + wire_delay) * derate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--start", required=True, help="routed lengths of the tapped nets in the start layout")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--scale", type=float, default=1.12)
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        liberty = Liberty(arguments.lib)
        pins = read_pins(arguments.pins)
        start = read_start(arguments.start)
        paths = read_paths(arguments.paths)
        rows = []
        for name in sorted({pin["spare"] for pin in pins}):
            path = paths.get(name)
            if path is None:
                raise TrialError(f"no path through {name}")
            at = [i for i, row in enumerate(path["rows"]) if row["pin"] == f"{name}/{path['output']}"]
            if len(at) != 1 or at[0] == 0:
                raise TrialError(f"the path through {name} has no driver line before its output")
            row = path["rows"][at[0]]
            back = at[0] - 1
            # A flip-flop's path shows its clock pin ahead of its output
            while back > 0 and path["rows"][back]["pin"].startswith(f"{name}/"):
                back -= 1
            before = path["rows"][back]
            after = path["rows"][at[0] + 1] if at[0] + 1 < len(path["rows"]) else None
            driver_inst = before["pin"].rsplit("/", 1)[0]
            if driver_inst == name:
                # The clock network is reported as one figure, so the clock pin's driver comes from the pins
                inputs = [pin for pin in pins if pin["spare"] == name and pin["pin"] == "CLK"]
                before = {"cell": inputs[0]["driver"].split("|")[1]} if inputs else before
            else:
                inputs = [pin for pin in pins if pin["spare"] == name and pin["direction"] == "in"
                          and pin["driver"].split("|")[0] == driver_inst]
            outputs = [pin for pin in pins if pin["spare"] == name and pin["direction"] == "out"]
            if not inputs or len(outputs) != 1:
                raise TrialError(f"{name}: no input driven by {driver_inst} or no single output")
            leg_in = inputs[0]["length"] - start.get(inputs[0]["net"], 0.0)
            leg_out = outputs[0]["length"] - start.get(outputs[0]["net"], 0.0)
            measured = row["delay"] + (after["delay"] if after is not None and after["load"] else 0.0)
            load_cell = after["cell"] if after is not None else row["cell"]
            guess = predicted(liberty, before["cell"], row["cell"], load_cell, max(leg_in, 0.0), max(leg_out, 0.0),
                              arguments.scale, arguments.derate)
            rows.append((name, row["cell"], inputs[0]["net"], leg_in, outputs[0]["net"], leg_out, measured, guess))
            log(f"{name}: legs {leg_in:.1f} and {leg_out:.1f} um, slow delay {measured:.3f} ns measured, {guess:.3f} ns predicted")
        with open(arguments.out, "w") as report:
            report.write("# Claimed spares: routed legs and slow delay, measured on the routed layout against the reach\n")
            report.write("# calculation's model of the spare arc and its wires (generated by scripts/spare_trial.py)\n")
            report.write("# spare  cell  input_net  input_leg_um  output_net  output_leg_um  measured_ns  predicted_ns\n")
            for entry in rows:
                report.write("%s %s %s %.1f %s %.1f %.3f %.3f\n" % entry)
        log(f"{len(rows)} claimed spares; wrote {arguments.out}")
        return 0
    except (OSError, KeyError, ValueError, TrialError) as error:
        log(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
