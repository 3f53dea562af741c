# Spare cell plan on a global placement
import argparse
import heapq
import re

import numpy

from spare_plan import (BOX_ROWS, BOX_WIDTH_UM, FILL_PREFIX, GROUP, TIE_COUNT, TIE_FANOUT, TIE_HIGH_MASTER,
                        TIE_MASTER, TIED_HIGH, fail, log, occupancy, pack, read_def, read_sizes)

PREFIX = "spare_"
BIN_UM = 10.0
SWAPPED = ("E", "W", "FE", "FW")


# Cell classes from the LEF
def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS" and master not in classes:
                classes[master] = " ".join(words[1:])
    return classes


# Placement blockages and placement status of every component
def read_obstacles(path):
    blockages, fixed = [], set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-" and re.search(r"\+ (FIXED|COVER) ", line):
                fixed.add(words[1])
            elif section == "BLOCKAGES":
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                if statement.split()[1] == "PLACEMENT":
                    if "POLYGON" in statement:
                        fail(f"polygon placement blockage not handled: {statement.strip()}")
                    numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                    for k in range(0, len(numbers) - 3, 4):
                        x0, y0, x1, y1 = numbers[k:k + 4]
                        blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                statement = ""
    return blockages, fixed


# Mark the sites of every row that a rectangle touches
def mark(grid, sites, rectangle):
    x0, y0, x1, y1 = rectangle
    first = max(0, (x0 - grid["x0"]) // grid["site"])
    last = min(grid["total"], -(-(x1 - grid["x0"]) // grid["site"]))
    for line in grid["ys"]:
        if line < y1 and line + grid["row_height"] > y0 and last > first:
            sites[line][first:last] = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=120.0)
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--density-limit", type=float, default=0.75)
    parser.add_argument("--max-groups", type=int, default=180)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    log(f"reading {args.def_path}")
    sizes = read_sizes(args.lef)
    classes = read_classes(args.lef)
    units, die, rows, components, _wires = read_def(args.def_path)
    blockages, fixed = read_obstacles(args.def_path)
    for master in (TIE_MASTER, TIE_HIGH_MASTER, *[entry[1] for entry in GROUP]):
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")

    # Sort the components
    macros, cells = [], []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros.append((x, y, x + int(round(width * units)), y + int(round(height * units))))
        elif kind.startswith("CORE"):
            if name.startswith(PREFIX):
                fail(f"the placed layout already holds {name}")
            cells.append((name, master, x, y, orient, width, height, kind))
        else:
            fail(f"{name} is a {master} of class '{kind}', neither a block nor a standard cell")
    function = [cell for cell in cells
                if not cell[1].startswith(FILL_PREFIX) and "SPACER" not in cell[7] and "WELLTAP" not in cell[7]]
    names = [cell[0] for cell in function]
    cell_x = numpy.array([cell[2] / units + cell[5] / 2 for cell in function])
    cell_y = numpy.array([cell[3] / units + cell[6] / 2 for cell in function])
    log(f"{len(components)} components: {len(macros)} macros, {len(cells)} standard cells, {len(function)} function cells, "
        f"{len(blockages)} placement blockages, {len(rows)} rows")
    if not function:
        fail("no function cells")

    # Site grid, blocked by macros and blockages, occupied also by fixed standard cells
    fixed_cells = [(c[0], c[1], c[2], c[3], c[4]) for c in cells if c[0] in fixed and not c[1].startswith(FILL_PREFIX)]
    grid = occupancy(units, rows, fixed_cells, sizes)
    site, row_height = grid["site"], grid["row_height"]
    blocked = {line: numpy.ones(grid["total"], dtype=bool) for line in grid["ys"]}
    for row in rows:
        start = (row["x"] - grid["x0"]) // site
        blocked[row["y"]][start:start + row["sites"]] = False
    for rectangle in macros + blockages:
        mark(grid, blocked, rectangle)
    log(f"{len(grid['ys'])} rows of {grid['total']} sites, {len(fixed_cells)} fixed standard cells")

    # Move cells off blocked sites
    # Global placement leaves ties and buffers at macro pins inside the halos. Legalization will take them to
    # the nearest free site, so the cover counts them there.
    site_um = site / units
    row_um = row_height / units
    free_sites = {line: numpy.nonzero(~blocked[line])[0] for line in grid["ys"]}
    row_centres = numpy.array(grid["ys"]) / units + row_um / 2
    nearest_row = numpy.abs(row_centres[None, :] - cell_y[:, None]).argmin(axis=1)
    columns_of = ((cell_x * units - grid["x0"]) // site).astype(int)
    moved = []
    for index in range(len(names)):
        line = grid["ys"][nearest_row[index]]
        column = columns_of[index]
        if 0 <= column < grid["total"] and not blocked[line][column] and abs(row_centres[nearest_row[index]] - cell_y[index]) < row_um:
            continue
        best = None
        for line, free in free_sites.items():
            if not len(free):
                continue
            dy = abs(line / units + row_um / 2 - cell_y[index])
            if best is not None and dy >= best[0]:
                continue
            position = numpy.clip(numpy.searchsorted(free, column), 1, len(free) - 1) if len(free) > 1 else 0
            for choice in {free[position], free[max(0, position - 1)]}:
                x = grid["x0"] / units + (choice + 0.5) * site_um
                distance = abs(x - cell_x[index]) + dy
                if best is None or distance < best[0]:
                    best = (distance, x, line / units + row_um / 2)
        moved.append(best[0])
        cell_x[index], cell_y[index] = best[1], best[2]
    if moved:
        log(f"{len(moved)} function cells stand on blocked sites or off the rows, counted at the nearest free site "
            f"(up to {max(moved):.1f} um away)")

    # Density of placed cells in square tiles
    columns = int(numpy.ceil(die[2] / units / args.tile))
    lines = int(numpy.ceil(die[3] / units / args.tile))
    cell_area = numpy.zeros((lines, columns))
    site_area = numpy.zeros((lines, columns))
    for name, master, x, y, orient, width, height, kind in cells:
        if "SPACER" in kind or master.startswith(FILL_PREFIX):
            continue
        column = min(columns - 1, max(0, int((x / units + width / 2) / args.tile)))
        line = min(lines - 1, max(0, int((y / units + height / 2) / args.tile)))
        cell_area[line, column] += width * height
    for line_dbu in grid["ys"]:
        free = numpy.nonzero(~blocked[line_dbu])[0]
        centres = grid["x0"] / units + (free + 0.5) * site_um
        line = min(lines - 1, int((line_dbu / units + row_um / 2) / args.tile))
        site_area[line] += numpy.bincount(numpy.minimum(columns - 1, (centres / args.tile).astype(int)),
                                          minlength=columns) * site_um * row_um
    log(f"density map of {columns} x {lines} tiles of {args.tile:.0f} um, placed cells over free sites "
        f"{cell_area.sum() / site_area.sum():.3f} on the whole core")

    # Candidate boxes clear of macros and blockages, each with a packing of the group
    group_cells = [(kind, master, int(round(sizes[master][0] * units / site))) for kind, master, _ in GROUP]
    group_cells += [(f"tie_{t}", TIE_MASTER, int(round(sizes[TIE_MASTER][0] * units / site))) for t in range(TIE_COUNT)]
    group_cells += [("tie_high", TIE_HIGH_MASTER, int(round(sizes[TIE_HIGH_MASTER][0] * units / site)))]
    box_sites = int(BOX_WIDTH_UM * units / site)
    stride = box_sites // 4
    window = {}
    for line in grid["ys"]:
        counts = numpy.concatenate(([0], numpy.cumsum(blocked[line])))
        window[line] = counts[box_sites:] - counts[:-box_sites]
    template = None
    candidates = []
    for row_index in range(0, len(grid["ys"]) - BOX_ROWS + 1, 2):
        box_lines = grid["ys"][row_index:row_index + BOX_ROWS]
        if box_lines[-1] - box_lines[0] != (BOX_ROWS - 1) * row_height:
            continue
        for first in range(0, grid["total"] - box_sites + 1, stride):
            if any(window[line][first] for line in box_lines):
                continue
            # Every box packs the same way
            # The cells are not legal yet, so a group takes its template wherever no macro or blockage stands,
            # and legalization moves the function cells off it. The density limit keeps groups out of crowded
            # places.
            if template is None:
                empty = dict(grid, occupied={line: numpy.zeros_like(grid["occupied"][line]) for line in grid["ys"]})
                packed = pack(empty, first, box_sites, row_index, BOX_ROWS, group_cells)
                if packed is None:
                    fail(f"a group does not fit an empty box of {BOX_WIDTH_UM:.0f} um x {BOX_ROWS} rows")
                template = [(n, m, s - first, box_lines.index(y), w) for n, m, s, y, w in packed]
            placed = [(n, m, first + s, box_lines[k], w) for n, m, s, k, w in template]
            if placed is None:
                continue
            xs = [grid["x0"] / units + (p[2] + p[4] / 2) * site_um for p in placed]
            ys = [p[3] / units + row_um / 2 for p in placed]
            cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            extent = (max(xs) - min(xs)) / 2 + (max(ys) - min(ys)) / 2
            column, line = int(cx // args.tile), int(cy // args.tile)
            area = cell_area[max(0, line - 1):line + 2, max(0, column - 1):column + 2].sum()
            room = site_area[max(0, line - 1):line + 2, max(0, column - 1):column + 2].sum()
            candidates.append({"placed": placed, "cx": cx, "cy": cy, "extent": extent, "density": area / room,
                               "box": (first, row_index)})
    density = numpy.array([c["density"] for c in candidates])
    log(f"{len(candidates)} candidate boxes of {BOX_WIDTH_UM:.0f} um x {BOX_ROWS} rows, "
        f"{int((density <= args.density_limit).sum())} of them at a density of at most {args.density_limit}")
    if not candidates:
        fail("no box clear of macros and blockages holds a whole group")

    # Function cells in bins, reach less the group's extent and the bin's own
    bins = {}
    for x, y in zip(cell_x, cell_y):
        key = (int(x // BIN_UM), int(y // BIN_UM))
        bins[key] = bins.get(key, 0) + 1

    # Free rows count too
    # Repair after the clock tree and routing adds buffers wherever wires run, so every bin of free rows must
    # lie within reach of a group, not only the bins that hold cells now.
    for line_dbu in grid["ys"][::3]:
        free = numpy.nonzero(~blocked[line_dbu])[0]
        if not len(free):
            continue
        centres = grid["x0"] / units + (free + 0.5) * site_um
        y = line_dbu / units + row_um / 2
        for key in {(int(x // BIN_UM), int(y // BIN_UM)) for x in centres}:
            bins.setdefault(key, 1)
    keys = list(bins)
    bin_x = numpy.array([(k[0] + 0.5) * BIN_UM for k in keys])
    bin_y = numpy.array([(k[1] + 0.5) * BIN_UM for k in keys])
    weight = numpy.array([bins[k] for k in keys], dtype=float)
    centres = numpy.array([[c["cx"], c["cy"]] for c in candidates])
    radius = numpy.array([args.reach - c["extent"] - BIN_UM for c in candidates])
    boxes = numpy.array([c["box"] for c in candidates])

    # Greedy cover, re-scoring a box only when it reaches the top
    uncovered = numpy.ones(len(keys), dtype=bool)
    usable = density <= args.density_limit
    pool = numpy.nonzero(usable)[0]
    heap = []
    for chunk in range(0, len(pool), 256):
        part = pool[chunk:chunk + 256]
        distance = numpy.abs(centres[part, 0, None] - bin_x) + numpy.abs(centres[part, 1, None] - bin_y)
        gain = ((distance <= radius[part, None]) * weight).sum(axis=1)
        heap += [(-(g - density[k]), int(k)) for g, k in zip(gain, part)]
    heapq.heapify(heap)
    chosen = []
    while uncovered.any() and len(chosen) < args.max_groups and heap:
        _, k = heapq.heappop(heap)
        if not usable[k]:
            continue
        reached = (numpy.abs(centres[k, 0] - bin_x) + numpy.abs(centres[k, 1] - bin_y) <= radius[k]) & uncovered
        gain = weight[reached].sum()
        if gain < 1:
            continue
        # Density only breaks ties, so a box that reaches one last cell still counts
        score = gain - density[k]
        if heap and score < -heap[0][0]:
            heapq.heappush(heap, (-score, k))
            continue
        chosen.append(k)
        uncovered &= ~reached
        # Keep groups apart
        usable &= ~((numpy.abs(boxes[:, 0] - boxes[k, 0]) < box_sites) & (numpy.abs(boxes[:, 1] - boxes[k, 1]) < BOX_ROWS))
        if len(chosen) % 20 == 0:
            log(f"{len(chosen)} groups, {int(weight[uncovered].sum())} function cells still beyond reach")
    if uncovered.any():
        why = f"the limit of {args.max_groups} groups" if len(chosen) >= args.max_groups else \
            f"no free box at a density of at most {args.density_limit} reaches them"
        where = ", ".join(f"({bin_x[i]:.0f} {bin_y[i]:.0f})" for i in numpy.nonzero(uncovered)[0][:8])
        fail(f"{int(weight[uncovered].sum())} function cells lie beyond {args.reach:.0f} um of any group after "
             f"{len(chosen)} groups, because of {why}; near {where} um")
    chosen.sort(key=lambda k: (centres[k, 0], centres[k, 1]))
    log(f"{len(chosen)} groups cover every function cell within {args.reach:.0f} um, densest box "
        f"{max(density[k] for k in chosen):.3f}")

    # Measure every function cell against every planned cell
    nearest = numpy.full(len(names), numpy.inf)
    for k in chosen:
        farthest = numpy.zeros(len(names))
        for p in candidates[k]["placed"]:
            x = grid["x0"] / units + (p[2] + p[4] / 2) * site_um
            y = p[3] / units + row_um / 2
            farthest = numpy.maximum(farthest, numpy.abs(cell_x - x) + numpy.abs(cell_y - y))
        nearest = numpy.minimum(nearest, farthest)
    log(f"farthest function cell {nearest.max():.1f} um from every cell of its nearest group ({names[int(nearest.argmax())]})")
    if nearest.max() > args.reach:
        fail(f"{int((nearest > args.reach).sum())} function cells lie beyond {args.reach:.0f} um of every planned group")

    # Units from the nearest named registers
    named = [(n, x, y) for n, x, y in zip(names, cell_x, cell_y) if n.startswith("u_")]
    named_x = numpy.array([entry[1] for entry in named])
    named_y = numpy.array([entry[2] for entry in named])

    # Write the groups, their cells and ties
    with open(args.out, "w") as handle:
        handle.write("# Spare groups and cells (generated by scripts/compact_spare_plan.py)\n")
        handle.write(f"# reach_um {args.reach:.0f}\n")
        for number, k in enumerate(chosen):
            candidate = candidates[k]
            counts = {}
            if named:
                distance = numpy.abs(named_x - centres[k, 0]) + numpy.abs(named_y - centres[k, 1])
                for index in numpy.argsort(distance)[:50]:
                    unit = named[index][0].split(".")[0]
                    counts[unit] = counts.get(unit, 0) + 1
            unit = max(sorted(counts), key=lambda u: counts[u]) if counts else "-"
            group = f"g{number:02d}"
            prefix = f"{PREFIX}{group}_"
            handle.write(f"group\t{group}\t{unit}\t{candidate['cx']:.2f}\t{candidate['cy']:.2f}"
                         f"\t{candidate['extent']:.2f}\t{candidate['density']:.3f}\n")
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

    # Summary
    spares = len(GROUP) * len(chosen)
    ties = (TIE_COUNT + 1) * len(chosen)
    group_area = sum(sizes[m][0] * sizes[m][1] for _, m, _ in GROUP)
    group_area += TIE_COUNT * sizes[TIE_MASTER][0] * sizes[TIE_MASTER][1] + sizes[TIE_HIGH_MASTER][0] * sizes[TIE_HIGH_MASTER][1]
    placed_area = cell_area.sum()
    log(f"{len(chosen)} groups, {spares} spares, {ties} ties, {spares + ties} cells added "
        f"({100.0 * (spares + ties) / len(cells):.1f}% of {len(cells)}), {group_area * len(chosen):.0f} um2 of cell area "
        f"({100.0 * group_area * len(chosen) / placed_area:.1f}% of {placed_area:.0f} um2)")


if __name__ == "__main__":
    main()
