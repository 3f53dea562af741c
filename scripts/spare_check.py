# Spare cell check and spare map
import argparse
import re
import sys

import numpy

from spare_plan import FILL_PREFIX, TIE_FANOUT, read_sizes

PREFIX = "spare_"
TIE_PINS = ("L_LO", "L_HI")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_SINKS = 8
OUTPUT_PINS = ("Y", "X", "GCLK", "Q")
GATE_MASTER = re.compile(r"sg13g2_s?lgcp_")
BUFFER_MASTER = re.compile(r"sg13g2_(inv|buf)_")


def log(message):
    print(f"spare_check: {message}", flush=True)


class CheckError(Exception):
    pass


# Components and net connections of a DEF
def read_layout(path):
    components = {}
    nets = {}
    section = None
    net = None
    connecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise CheckError(f"unparsed component line: {line.strip()}")
                components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4), match.group(1))
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    connecting = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif connecting:
                    text = line
                else:
                    continue
                head = re.split(r"\+|;", text)[0]
                nets[net] += [(inst, pin) for inst, pin in pair.findall(head) if inst != "PIN"]
                if "+" in text or ";" in text:
                    connecting = False
    if not components or not nets:
        raise CheckError(f"{path} has no components or nets")
    return components, nets


# Groups and cells of the plan or of a map
def read_plan(path):
    groups, cells, claims = {}, {}, {}
    reach = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# reach_um"):
                reach = float(line.split()[2])
            elif fields[0] == "group":
                groups[fields[1]] = {"unit": fields[2], "fields": fields[3:]}
            elif fields[0] == "cell":
                ties = {}
                if fields[7] != "-":
                    for entry in fields[7].split(","):
                        pin, tie = entry.split("=")
                        ties[pin] = tie
                cells[fields[2]] = {"group": fields[1], "master": fields[3], "x": int(fields[4]),
                                    "y": int(fields[5]), "orient": fields[6], "ties": ties}
            elif fields[0] == "claimed":
                claims[fields[1]] = dict(entry.split("=", 1) for entry in fields[2].split(","))
    if not groups or not cells:
        raise CheckError(f"{path} holds no groups or cells")
    return groups, cells, reach, claims


# Claimed pins of the fix claims: spare -> {pin: net}
def read_claims(path):
    claims = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "claim" and len(fields) == 4:
                claims.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif fields[0] not in ("net", "rewire", "chain", "") and not fields[0].startswith("#"):
                raise CheckError(f"{path} line {number} unparsed: {line.strip()}")
    if not claims:
        raise CheckError(f"{path} claims no spare")
    return claims


# Check the spares of a layout against the plan
def check(layout_path, plan_path, lef_files, reach_override, claims_path=None):
    sizes = read_sizes(lef_files)
    groups, cells, reach, claims = read_plan(plan_path)
    if claims_path:
        for name, pins in read_claims(claims_path).items():
            if name in claims and claims[name] != pins:
                raise CheckError(f"{name} is claimed as {claims[name]} in {plan_path} and as {pins} in {claims_path}")
            claims[name] = pins
    if reach_override is not None:
        reach = reach_override
    if reach is None:
        raise CheckError(f"{plan_path} gives no reach")
    components, nets = read_layout(layout_path)
    log(f"{layout_path}: {len(components)} components, {len(nets)} nets; plan of {len(groups)} groups, {len(cells)} cells, reach {reach:.0f} um")
    failures = []
    pins_of = {}
    by_inst = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net
            if inst.startswith(PREFIX):
                by_inst.setdefault(inst, []).append((pin, net))

    # Every planned cell in its place
    present = {}
    for name, cell in cells.items():
        found = components.get(name)
        if found is None:
            failures.append(f"{name} is missing")
            continue
        master, x, y, orient, status = found
        if (master, x, y, orient) != (cell["master"], cell["x"], cell["y"], cell["orient"]):
            failures.append(f"{name} is {master} at ({x} {y}) {orient}, planned {cell['master']} at ({cell['x']} {cell['y']}) {cell['orient']}")
            continue
        present[name] = cell
    extra = [name for name in components if name.startswith(PREFIX) and name not in cells]
    for name in extra:
        failures.append(f"{name} is not in the plan")

    # Claimed pins on their claimed nets
    for name, pins in sorted(claims.items()):
        if name not in cells:
            failures.append(f"claimed {name} is not in the plan")
            continue
        for pin, claimed in sorted(pins.items()):
            net = pins_of.get((name, pin))
            if net != claimed:
                failures.append(f"claimed {name}/{pin} is on {net}, claimed {claimed}")
        log(f"claimed {name} {cells[name]['master']}: " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))

    # Inputs on the group's own ties, outputs on nothing
    tied_ok = set()
    tie_loads = {}
    for name, cell in present.items():
        problems = []
        claimed = claims.get(name, {})
        for pin, tie in cell["ties"].items():
            if pin in claimed:
                continue
            net = pins_of.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} is unconnected")
                continue
            drivers = [inst for inst, p in nets[net] if p in TIE_PINS]
            if drivers != [tie]:
                problems.append(f"{name}/{pin} is on {net}, driven by {drivers or 'no tie'}, planned {tie}")
                continue
            tie_loads.setdefault(tie, set()).add((name, pin))
        for pin, net in by_inst.get(name, []):
            if pin not in cell["ties"] and pin not in claimed and pin not in ("VDD", "VSS"):
                others = [entry for entry in nets[net] if entry[0] != name]
                if cell["master"] not in TIE_MASTERS and others:
                    problems.append(f"{name}/{pin} drives {net}, which reaches {others[0][0]}/{others[0][1]}")
        failures += problems
        if not problems and not claimed:
            tied_ok.add(name)

    # Tie nets hold only their group's spares
    for name, cell in present.items():
        if cell["master"] not in TIE_MASTERS:
            continue
        output = "L_HI" if cell["master"] == "sg13g2_tiehi" else "L_LO"
        net = pins_of.get((name, output))
        if net is None:
            continue
        loads = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != (name, output)]
        strangers = [f"{inst}/{pin}" for inst, pin in loads if inst not in cells or cells[inst]["group"] != cell["group"]
                     or pin in claims.get(inst, {})]
        if strangers:
            failures.append(f"tie {name} drives {strangers[0]}, outside its group")
            tied_ok.discard(name)
        if len(loads) > TIE_FANOUT:
            failures.append(f"tie {name} drives {len(loads)} inputs, more than {TIE_FANOUT}")
            tied_ok.discard(name)

    # Complete groups; a group with a claimed spare is no longer complete
    complete = []
    claimed_groups = sorted({cells[name]["group"] for name in claims if name in cells})
    for group in groups:
        members = [name for name, cell in cells.items() if cell["group"] == group]
        if all(name in tied_ok for name in members):
            complete.append(group)
    log(f"{len(present)} of {len(cells)} spares and ties in place, {len(tied_ok)} tied as planned, "
        f"{len(claims)} claimed, {len(complete)} of {len(groups)} groups complete")
    if claimed_groups:
        log(f"groups with claimed spares: {' '.join(claimed_groups)}")
    if len(complete) + len(claimed_groups) != len(groups):
        failures.append(f"{len(groups) - len(complete) - len(claimed_groups)} groups incomplete")

    # Every function cell within reach of every cell of a complete group
    def centre(name):
        master, x, y, _orient, _status = components[name]
        width, height = sizes[master]
        return x / 1000.0 + width / 2, y / 1000.0 + height / 2

    function = [name for name, entry in components.items()
                if entry[0] in sizes and not entry[0].startswith(FILL_PREFIX) and not name.startswith(PREFIX)]
    points = numpy.array([centre(name) for name in function])
    nearest = numpy.full(len(function), numpy.inf)
    for group in complete:
        members = numpy.array([centre(name) for name, cell in cells.items() if cell["group"] == group])
        farthest = numpy.zeros(len(function))
        for x, y in members:
            farthest = numpy.maximum(farthest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
        nearest = numpy.minimum(nearest, farthest)
    beyond = numpy.nonzero(nearest > reach)[0]
    worst = float(nearest.max()) if len(function) else 0.0
    log(f"{len(function)} function cells, farthest {worst:.1f} um from every cell of its nearest complete group")
    if len(beyond):
        sample = function[beyond[0]]
        message = f"{len(beyond)} function cells lie beyond {reach:.0f} um, such as {sample} at {nearest[beyond[0]]:.1f} um"
        if claimed_groups:
            # Claims use up groups, so the next fix there takes the rest of a claimed group or a farther one
            log(f"after the claims, {message}")
        else:
            failures.append(message)
    return failures


# Write the spare map from the layout
def write_map(layout_path, plan_path, lef_files, out, claims_path=None):
    sizes = read_sizes(lef_files)
    groups, cells, reach, claims = read_plan(plan_path)
    if claims_path:
        claims.update(read_claims(claims_path))
    components, nets = read_layout(layout_path)
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net

    # Clock gate or port behind each net, through buffers and inverters
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = inst
    def clock_source(net):
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None:
                return "port"
            master = components[inst][0]
            if GATE_MASTER.match(master):
                return inst
            if not BUFFER_MASTER.match(master):
                return master
            net = pins_of.get((inst, "A"))
        return "unknown"

    # Clock leaf nets with room for a sink
    leaves = []
    for net, pins in nets.items():
        sinks = [inst for inst, pin in pins if pin == "CLK" and inst in components
                 and components[inst][0].startswith("sg13g2_sdf") and (not inst.startswith(PREFIX) or inst in claims)]
        if sinks and len(sinks) < CLOCK_SINKS:
            xs = [components[inst][1] / 1000.0 for inst in sinks]
            ys = [components[inst][2] / 1000.0 for inst in sinks]
            leaves.append((net, len(sinks), sum(xs) / len(xs), sum(ys) / len(ys)))
    log(f"{len(leaves)} clock leaf nets with fewer than {CLOCK_SINKS} sinks")

    with open(out, "w") as handle:
        handle.write("# Spare map of tabby_pwu: groups and their cells, from the final DEF (generated by scripts/spare_check.py)\n")
        handle.write(f"# reach_um {reach:.0f}\n")
        handle.write("# group  unit  centre_x_um  centre_y_um  clock_leaf_with_room  its_sinks  distance_um  its_clock_gate  flop_claimable\n")
        handle.write("# cell  group  instance  master  x_dbu  y_dbu  orient  tied_inputs\n")
        if claims:
            handle.write("# claimed  instance  pin=net of each claimed pin, after its cell\n")
        for group, entry in groups.items():
            members = [name for name, cell in cells.items() if cell["group"] == group]
            xs = [components[name][1] / 1000.0 + sizes[components[name][0]][0] / 2 for name in members]
            ys = [components[name][2] / 1000.0 + sizes[components[name][0]][1] / 2 for name in members]
            cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            net, sinks, lx, ly = min(leaves, key=lambda leaf: abs(leaf[2] - cx) + abs(leaf[3] - cy))
            distance = abs(lx - cx) + abs(ly - cy)
            # A flip-flop is claimable where a leaf with room lies within reach
            claimable = "yes" if distance <= reach else "no"
            handle.write(f"group\t{group}\t{entry['unit']}\t{cx:.2f}\t{cy:.2f}\t{net}\t{sinks}\t{distance:.1f}\t"
                         f"{clock_source(net)}\t{claimable}\n")
            for name in members:
                master, x, y, orient, _status = components[name]
                ties = []
                for pin in cells[name]["ties"]:
                    if pin in claims.get(name, {}):
                        continue
                    net_name = pins_of.get((name, pin))
                    driver = [inst for inst, p in nets.get(net_name, []) if p in TIE_PINS]
                    ties.append(f"{pin}={driver[0] if driver else 'none'}")
                handle.write(f"cell\t{group}\t{name}\t{master}\t{x}\t{y}\t{orient}\t{','.join(ties) or '-'}\n")
                if name in claims:
                    pins = ",".join(f"{pin}={net}" for pin, net in sorted(claims[name].items()))
                    handle.write(f"claimed\t{name}\t{pins}\n")
    log(f"wrote {out}")


# Break a copy of the layout
def mutate(layout_path, plan_path, fault, out, claims_path=None):
    groups, cells, _reach, claims = read_plan(plan_path)
    if claims_path:
        claims.update(read_claims(claims_path))
    text = open(layout_path).read()
    spare = sorted(name for name, cell in cells.items() if cell["master"] == "sg13g2_nand2_1" and name not in claims)[0]
    if fault == "misclaimed":
        # Move the first claimed input to another function net
        name, pins = sorted(claims.items())[0]
        pin = sorted(pins)[0]
        text, count = re.subn(rf" \( {re.escape(name)} {pin} \)", "", text, count=1)
        match = re.compile(r"\n    - (_\d+_) \( ").search(text, text.index("\nNETS "))
        if match and match.group(1) != pins[pin]:
            text = text[:match.end()] + f"{name} {pin} ) ( " + text[match.end():]
            log(f"moved {name}/{pin} from {pins[pin]} onto {match.group(1)}")
        else:
            count = 0
    elif fault == "missing":
        text, count = re.subn(rf"\n    - {re.escape(spare)} [^\n]*", "", text, count=1)
        text = text.replace(f" ( {spare} A )", "").replace(f" ( {spare} B )", "")
        log(f"removed {spare}")
    elif fault == "connected":
        text, count = re.subn(rf" \( {re.escape(spare)} A \)", "", text, count=1)
        text, more = re.subn(r"(\n    - (_\d+_) \( )", rf"\1{spare} A ) ( ", text, count=1)
        count = min(count, more)
        log(f"moved {spare}/A onto a function net")
    elif fault == "driving":
        text, count = re.subn(r"(\n    - (_\d+_) \( )", rf"\1{spare} Y ) ( ", text, count=1)
        log(f"put {spare}/Y on a function net")
    elif fault == "claimed":
        # Put the first spare flip-flop's scan enable on a function flip-flop's enable net, as a claim
        # that leaves it out of the chains would
        flop = sorted(name for name, cell in cells.items() if cell["master"].startswith("sg13g2_sdf"))[0]
        text, count = re.subn(rf" \( {re.escape(flop)} SCE \)", "", text, count=1)
        nets = text.index("\nNETS ")
        match = re.compile(r"\( (?!spare_)\S+ SCE \)").search(text, nets)
        if match and count:
            start = text.rfind("\n    - ", 0, match.start())
            head = text.index(" ", start + 7)
            text = text[:head] + f" ( {flop} SCE )" + text[head:]
            log(f"moved {flop}/SCE onto the scan enable net {text[start + 7:head]}")
        else:
            count = 0
    elif fault == "far":
        pattern = re.compile(r"(\n    - (_\d+_) sg13g2_(?!fill)\S+ \+ (?:SOURCE \S+ \+ )?PLACED \( )(\d+) (\d+)( \) \S+ ;)")
        match = pattern.search(text)
        count = 1 if match else 0
        if match:
            # Take the die corner farthest from every group
            centres = [(float(entry["fields"][0]), float(entry["fields"][1])) for entry in groups.values()]
            die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
            corners = [(x, y) for x in (int(die.group(1)) + 5000, int(die.group(3)) - 20000)
                       for y in (int(die.group(2)) + 5000, int(die.group(4)) - 20000)]
            x, y = max(corners, key=lambda c: min(abs(c[0] / 1000 - gx) + abs(c[1] / 1000 - gy) for gx, gy in centres))
            text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(5)}" + text[match.end():]
            log(f"moved function cell {match.group(2)} to ({x / 1000:.0f} {y / 1000:.0f}) um")
    if count != 1:
        raise CheckError(f"could not apply fault {fault}")
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "map", "mutate"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the plan, or for check a spare map")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--reach", type=float)
    parser.add_argument("--fault", choices=["missing", "connected", "driving", "claimed", "far", "misclaimed"])
    parser.add_argument("--claims", help="claims of a fix, whose spares are held to their claimed nets")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        if arguments.mode == "check":
            failures = check(arguments.def_path, arguments.plan, arguments.lef, arguments.reach, arguments.claims)
            for failure in failures[:20]:
                log(f"FAIL {failure}")
            if len(failures) > 20:
                log(f"FAIL {len(failures) - 20} more")
            log("FAIL" if failures else "PASS")
            return 1 if failures else 0
        if arguments.mode == "map":
            write_map(arguments.def_path, arguments.plan, arguments.lef, arguments.out, arguments.claims)
        else:
            mutate(arguments.def_path, arguments.plan, arguments.fault, arguments.out, arguments.claims)
        return 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        log(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
