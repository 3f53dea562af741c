# Spare cell plan
import argparse
import re
import sys

import numpy

# Group contents
# Kind, master and input pins of each spare. The flip-flop's RESET_B is tied high, as in every register of
# the design, and every other input low.
GROUP = [
    ("sdfrbpq", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK", "RESET_B"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("a22oi", "sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"]),
    ("a21oi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("o21ai", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("xor2", "sg13g2_xor2_1", ["A", "B"]),
    ("xnor2", "sg13g2_xnor2_1", ["A", "B"]),
    ("and2", "sg13g2_and2_1", ["A", "B"]),
    ("or2", "sg13g2_or2_1", ["A", "B"]),
    ("nand2_0", "sg13g2_nand2_1", ["A", "B"]),
    ("nand2_1", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2_0", "sg13g2_nor2_1", ["A", "B"]),
    ("nor2_1", "sg13g2_nor2_1", ["A", "B"]),
    ("buf2", "sg13g2_buf_2", ["A"]),
    ("inv4", "sg13g2_inv_4", ["A"]),
    ("inv1_0", "sg13g2_inv_1", ["A"]),
    ("inv1_1", "sg13g2_inv_1", ["A"]),
]
TIED_HIGH = {("sdfrbpq", "RESET_B")}
TIE_MASTER = "sg13g2_tielo"
TIE_HIGH_MASTER = "sg13g2_tiehi"
TIE_COUNT = 5
TIE_FANOUT = 8
BOX_WIDTH_UM = 40.0
BOX_ROWS = 6
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
FILL_PREFIX = "sg13g2_fill_"


def log(message):
    print(f"spare_plan: {message}", flush=True)


def fail(message):
    print(f"spare_plan: FAIL {message}", flush=True)
    sys.exit(1)


# Cell sizes from the LEF
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# Rows, components and wires of the DEF
def read_def(path):
    rows, components, wires = [], [], {}
    section = None
    units = 1000.0
    die = None
    net_wires = None
    layer = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                 "sites": int(words[7]), "step": int(words[11])})
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"unparsed component line: {line.strip()}")
                components.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
            elif section == "nets":
                if "ROUTED" in words or "NEW" in words:
                    index = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                    layer = words[index + 1]
                    if layer not in PITCH:
                        continue
                    points = point.findall(line)
                    previous = None
                    for x, y in points:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous is not None:
                            wires.setdefault(layer, []).append((previous[0], previous[1], x, y))
                        previous = (x, y)
    if die is None or not rows or not components:
        fail(f"{path} has no die area, rows or components")
    return units, die, rows, components, wires


# Wire length over track capacity in square tiles, by layer
def routing_map(units, die, wires, tile):
    columns = int(numpy.ceil(die[2] / units / tile))
    lines = int(numpy.ceil(die[3] / units / tile))
    usage = {}
    for layer, segments in wires.items():
        length = numpy.zeros((lines, columns))
        for x0, y0, x1, y1 in segments:
            if x0 == x1 and y0 == y1:
                continue
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / units / (tile / 4)))
            piece = (abs(x1 - x0) + abs(y1 - y0)) / units / steps
            for k in range(steps):
                fraction = (k + 0.5) / steps
                x = (x0 + (x1 - x0) * fraction) / units
                y = (y0 + (y1 - y0) * fraction) / units
                length[min(int(y / tile), lines - 1), min(int(x / tile), columns - 1)] += piece
        capacity = tile * tile / PITCH[layer]
        usage[layer] = length / capacity
    return usage


# Site occupancy of every row, true where a function cell stands
def occupancy(units, rows, components, sizes):
    site = rows[0]["step"]
    by_y = {}
    for row in rows:
        by_y.setdefault(row["y"], []).append(row)
    ys = sorted(by_y)
    row_height = min(b - a for a, b in zip(ys, ys[1:]))
    core_x0 = min(row["x"] for row in rows)
    core_x1 = max(row["x"] + row["sites"] * site for row in rows)
    total = (core_x1 - core_x0) // site
    occupied = {y: numpy.ones(total, dtype=bool) for y in ys}
    orient = {}
    for y in ys:
        for row in by_y[y]:
            start = (row["x"] - core_x0) // site
            occupied[y][start:start + row["sites"]] = False
            orient[y] = row["orient"]
    for name, master, x, y, _ in components:
        if master.startswith(FILL_PREFIX) or master not in sizes:
            continue
        width, height = sizes[master]
        count = int(round(width * units / site))
        first = (x - core_x0) // site
        for k in range(int(round(height * units / row_height))):
            line = y + k * row_height
            if line in occupied:
                occupied[line][max(0, first):first + count] = True
    return {"site": site, "row_height": row_height, "x0": core_x0, "total": total, "ys": ys,
            "occupied": occupied, "orient": orient}


# Free runs of a row between two sites
def runs(free_row, first, last):
    found = []
    start = None
    for k in range(first, last):
        if free_row[k] and start is None:
            start = k
        elif not free_row[k] and start is not None:
            found.append([start, k])
            start = None
    if start is not None:
        found.append([start, last])
    return found


# Pack a group into the free sites of a box, widest cells first, nearest the box centre
def pack(grid, box_first, box_sites, row_index, box_rows, cells):
    lines = grid["ys"][row_index:row_index + box_rows]
    if len(lines) < box_rows or lines[-1] - lines[0] != (box_rows - 1) * grid["row_height"]:
        return None
    middle_site = box_first + box_sites / 2
    middle_line = (lines[0] + lines[-1]) / 2
    slots = []
    for line in lines:
        for first, last in runs(~grid["occupied"][line], box_first, box_first + box_sites):
            slots.append([abs(line - middle_line) / grid["site"] + abs((first + last) / 2 - middle_site), line, first, last])
    slots.sort()
    placed = []
    for name, master, width in sorted(cells, key=lambda cell: -cell[2]):
        for slot in slots:
            if slot[3] - slot[2] >= width:
                placed.append((name, master, slot[2], slot[1], width))
                slot[2] += width
                break
        else:
            return None
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=120.0)
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--usage-limit", type=float, default=0.30)
    parser.add_argument("--max-groups", type=int, default=180)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    log(f"reading {args.def_path}")
    sizes = read_sizes(args.lef)
    units, die, rows, components, wires = read_def(args.def_path)
    log(f"{len(components)} components, {sum(len(s) for s in wires.values())} wire segments")

    # Routing map
    usage = routing_map(units, die, wires, args.tile)
    signal = (usage.get("Metal2", 0) + usage.get("Metal3", 0)) / 2
    with open(args.map, "w") as handle:
        handle.write("# Routing use of the start layout by tile, wire length over track length (generated by scripts/spare_plan.py)\n")
        handle.write("x0_um\ty0_um\t" + "\t".join(PITCH) + "\n")
        for line in range(signal.shape[0]):
            for column in range(signal.shape[1]):
                values = [usage[layer][line, column] if layer in usage else 0.0 for layer in PITCH]
                handle.write(f"{column * args.tile:.0f}\t{line * args.tile:.0f}\t" + "\t".join(f"{v:.3f}" for v in values) + "\n")
    log(f"routing map of {signal.shape[1]} x {signal.shape[0]} tiles of {args.tile:.0f} um, Metal2/Metal3 mean use "
        f"{signal[signal > 0].mean():.3f} where routed, largest {signal.max():.3f}")

    # Function cells: every standard cell but fill
    names, cell_x, cell_y = [], [], []
    for name, master, x, y, _ in components:
        if master.startswith(FILL_PREFIX) or master not in sizes:
            continue
        if name.startswith("spare_"):
            fail(f"the start layout already holds {name}")
        width, height = sizes[master]
        names.append(name)
        cell_x.append(x / units + width / 2)
        cell_y.append(y / units + height / 2)
    cell_x, cell_y = numpy.array(cell_x), numpy.array(cell_y)
    log(f"{len(names)} function cells")

    # Candidate boxes, each with a packing of the group
    grid = occupancy(units, rows, components, sizes)
    site, row_height = grid["site"], grid["row_height"]
    cells = [(kind, master, int(round(sizes[master][0] * units / site))) for kind, master, _ in GROUP]
    cells += [(f"tie_{t}", TIE_MASTER, int(round(sizes[TIE_MASTER][0] * units / site))) for t in range(TIE_COUNT)]
    cells += [("tie_high", TIE_HIGH_MASTER, int(round(sizes[TIE_HIGH_MASTER][0] * units / site)))]
    box_sites = int(BOX_WIDTH_UM * units / site)
    stride = box_sites // 4
    candidates = []
    for row_index in range(0, len(grid["ys"]) - BOX_ROWS + 1, 2):
        for first in range(0, grid["total"] - box_sites + 1, stride):
            placed = pack(grid, first, box_sites, row_index, BOX_ROWS, cells)
            if placed is None:
                continue
            xs = [grid["x0"] / units + (p[2] + p[4] / 2) * site / units for p in placed]
            ys = [p[3] / units + row_height / units / 2 for p in placed]
            cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            extent = (max(xs) - min(xs)) / 2 + (max(ys) - min(ys)) / 2
            column, line = int(cx // args.tile), int(cy // args.tile)
            around = signal[max(0, line - 1):line + 2, max(0, column - 1):column + 2].mean()
            candidates.append({"placed": placed, "cx": cx, "cy": cy, "extent": extent, "usage": around,
                               "box": (first, row_index)})
    log(f"{len(candidates)} candidate boxes of {BOX_WIDTH_UM:.0f} um x {BOX_ROWS} rows hold a whole group")
    if not candidates:
        fail("no box holds a whole group")

    # Cover every function cell, within reach of every cell of a group
    bin_size = 10.0
    bins = {}
    for x, y in zip(cell_x, cell_y):
        key = (int(x // bin_size), int(y // bin_size))
        bins[key] = bins.get(key, 0) + 1
    keys = list(bins)
    bin_x = numpy.array([(k[0] + 0.5) * bin_size for k in keys])
    bin_y = numpy.array([(k[1] + 0.5) * bin_size for k in keys])
    weight = numpy.array([bins[k] for k in keys], dtype=float)
    centres = numpy.array([[c["cx"], c["cy"]] for c in candidates])
    radius = numpy.array([args.reach - c["extent"] - bin_size for c in candidates])
    scores = numpy.array([c["usage"] for c in candidates])
    boxes = numpy.array([[c["box"][0], c["box"][1]] for c in candidates])
    uncovered = numpy.ones(len(keys), dtype=bool)
    usable = numpy.ones(len(candidates), dtype=bool)
    chosen = []
    for limit in (args.usage_limit, 10.0):
        while uncovered.any():
            pool = numpy.nonzero(usable & (scores <= limit))[0]
            best, best_gain = None, 0.5
            for chunk in range(0, len(pool), 256):
                part = pool[chunk:chunk + 256]
                distance = (numpy.abs(centres[part, 0, None] - bin_x[None, uncovered])
                            + numpy.abs(centres[part, 1, None] - bin_y[None, uncovered]))
                gain = ((distance <= radius[part, None]) * weight[None, uncovered]).sum(axis=1) - scores[part]
                index = int(numpy.argmax(gain))
                if gain[index] > best_gain:
                    best, best_gain = int(part[index]), gain[index]
            if best is None:
                break
            chosen.append(best)
            distance = numpy.abs(centres[best, 0] - bin_x) + numpy.abs(centres[best, 1] - bin_y)
            uncovered &= ~(distance <= radius[best])
            # Keep groups apart
            usable &= ~((numpy.abs(boxes[:, 0] - boxes[best, 0]) < box_sites)
                        & (numpy.abs(boxes[:, 1] - boxes[best, 1]) < BOX_ROWS))
    if uncovered.any():
        where = ", ".join(f"({bin_x[i]:.0f} {bin_y[i]:.0f})" for i in numpy.nonzero(uncovered)[0][:8])
        fail(f"{int(weight[uncovered].sum())} function cells lie beyond {args.reach:.0f} um of any group, near {where} um")
    if len(chosen) > args.max_groups:
        fail(f"{len(chosen)} groups needed, more than the plan's {args.max_groups}")
    chosen.sort(key=lambda k: (centres[k, 0], centres[k, 1]))
    busy = sum(1 for k in chosen if scores[k] > args.usage_limit)
    log(f"{len(chosen)} groups cover every function cell within {args.reach:.0f} um, {busy} of them where "
        f"Metal2/Metal3 use is above {args.usage_limit}")

    # Units from the nearest named registers
    named = [(n, x, y) for n, x, y in zip(names, cell_x, cell_y) if n.startswith("u_")]
    named_x = numpy.array([entry[1] for entry in named])
    named_y = numpy.array([entry[2] for entry in named])

    # Write the groups, their cells and ties
    with open(args.out, "w") as handle:
        handle.write("# Spare groups and cells (generated by scripts/spare_plan.py)\n")
        handle.write(f"# reach_um {args.reach:.0f}\n")
        for number, k in enumerate(chosen):
            candidate = candidates[k]
            distance = numpy.abs(named_x - centres[k, 0]) + numpy.abs(named_y - centres[k, 1])
            counts = {}
            for index in numpy.argsort(distance)[:50]:
                unit = named[index][0].split(".")[0]
                counts[unit] = counts.get(unit, 0) + 1
            unit = max(sorted(counts), key=lambda u: counts[u])
            group = f"g{number:02d}"
            prefix = f"spare_{group}_"
            handle.write(f"group\t{group}\t{unit}\t{candidate['cx']:.2f}\t{candidate['cy']:.2f}"
                         f"\t{candidate['extent']:.2f}\t{candidate['usage']:.3f}\n")
            position = {}
            for name, master, first, line, width in candidate["placed"]:
                position[name] = (grid["x0"] + first * site, line, master, width)
            ties = sorted(name for name in position if name.startswith("tie_") and name != "tie_high")
            room = {tie: TIE_FANOUT for tie in ties}
            tied = {}
            for kind, master, pins in GROUP:
                low = [pin for pin in pins if (kind, pin) not in TIED_HIGH]
                x, y = position[kind][0], position[kind][1]
                near = sorted((abs(position[t][0] - x) + abs(position[t][1] - y), t) for t in ties if room[t] >= len(low))
                if not near:
                    fail(f"group {group} has no tie with room for {kind}")
                tie = near[0][1]
                room[tie] -= len(low)
                tied[kind] = ",".join(f"{pin}={prefix}{tie if pin in low else 'tie_high'}" for pin in pins)
            for name in sorted(position, key=lambda n: (position[n][1], position[n][0])):
                x, y, master, width = position[name]
                handle.write(f"cell\t{group}\t{prefix}{name}\t{master}\t{x}\t{y}\t{grid['orient'][y]}\t{tied.get(name, '-')}\n")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
