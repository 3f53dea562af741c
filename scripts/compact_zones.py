#!/usr/bin/env python3
# Standard-cell density of the compact floorplan's zones
import argparse
import re
import sys

from spare_plan import read_sizes

HALO = 10.0
SKIP = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")


def log(message):
    print(f"compact_zones: {message}", flush=True)


def fail(message):
    print(f"compact_zones: FAIL {message}", flush=True)
    sys.exit(1)


def read_def(path, sizes):
    units, core_rows, cells, macros = 1000.0, [], [], {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                core_rows.append((float(words[3]) / units, float(words[4]) / units))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif section == "components" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match:
                    continue
                name, master = words[1], words[2]
                if master not in sizes:
                    fail(f"no size for {master}")
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                width, height = sizes[master]
                if master.startswith("RM_IHPSG13_"):
                    macros[name] = (x, y, x + width, y + height)
                elif not master.startswith(SKIP):
                    cells.append((x + width / 2, y + height / 2, width * height, name))
    return core_rows, cells, macros


def find(macros, key):
    found = [box for name, box in macros.items() if key in name]
    if len(found) != 1:
        fail(f"{len(found)} macros match {key}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="zone densities of the compact floorplan")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.70)
    args = parser.parse_args()

    rows, cells, macros = read_def(args.def_path, read_sizes(args.lef))
    if not rows or not cells:
        fail("no rows or no cells in the DEF")
    core_x0 = min(x for x, _ in rows)
    core_y0 = min(y for _, y in rows)
    core_y1 = max(y for _, y in rows) + 3.78
    core_x1 = max(macros[name][2] for name in macros)
    geometry, weight_lo, weight_hi = find(macros, "geometry"), find(macros, "weight_lo"), find(macros, "weight_hi")
    even_lo, odd_lo = find(macros, "ring_even_lo"), find(macros, "ring_odd_lo")
    even_hi, odd_hi = find(macros, "ring_even_hi"), find(macros, "ring_odd_hi")
    column_east = max(geometry[2], weight_lo[2], weight_hi[2])
    band_south, band_north = odd_lo[3] + HALO, even_lo[1] - HALO
    zones = [
        ("parker_channel", (core_x0, geometry[3] + HALO, column_east, weight_lo[1] - HALO)),
        ("north_west", (core_x0, weight_hi[3] + HALO, column_east, core_y1)),
        ("centre_band", (min(weight_lo[2], weight_hi[2]) + HALO, band_south, core_x1, band_north)),
        ("channel_south", (odd_lo[2] + HALO, core_y0, odd_hi[0] - HALO, band_south)),
        ("channel_north", (even_lo[2] + HALO, band_north, even_hi[0] - HALO, core_y1)),
    ]
    worst = 0.0
    total_area = sum(cell[2] for cell in cells)
    placed = 0.0
    for name, (x0, y0, x1, y1) in zones:
        if x1 <= x0 or y1 <= y0:
            fail(f"zone {name} is empty")
        area = sum(a for x, y, a, _ in cells if x0 <= x < x1 and y0 <= y < y1)
        placed += area
        density = area / ((x1 - x0) * (y1 - y0))
        worst = max(worst, density)
        log(f"{name:15s} x {x0:7.1f} to {x1:7.1f}, y {y0:6.1f} to {y1:6.1f}: {area:9.0f} of {(x1 - x0) * (y1 - y0):9.0f} um2, density {100 * density:5.1f}%")
    log(f"cells in zones {placed:.0f} of {total_area:.0f} um2 ({100 * placed / total_area:.1f}%)")

    # Share of the Parker unit's named cells inside its channel
    x0, y0, x1, y1 = zones[0][1]
    parker = [(x, y, a) for x, y, a, name in cells if name.replace("\\", "").startswith("u_parker.")]
    if not parker:
        fail("no cell of the Parker unit found by name")
    inside = sum(a for x, y, a in parker if x0 <= x < x1 and y0 <= y < y1)
    share = inside / sum(a for _, _, a in parker)
    log(f"Parker unit: {100 * share:.1f}% of the area of its {len(parker)} named cells in its channel")
    if worst > args.limit:
        log(f"FAIL a zone is above {100 * args.limit:.0f}%")
        return 1
    log(f"PASS every zone at or below {100 * args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
