#!/usr/bin/env python3
# Congestion map from route guides
import argparse
import re
import struct
import sys
import zlib

import numpy

from spare_plan import read_sizes

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}


def log(message):
    print(f"congestion_map: {message}", flush=True)


def fail(message):
    print(f"congestion_map: FAIL {message}", flush=True)
    sys.exit(1)


# Die, core and macro boxes from the DEF
def read_def(path, macro_prefix):
    units, die, macros = 1000.0, None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "-" and len(words) > 2 and words[2].startswith(macro_prefix):
                macros.append((words[1], words[2], line))
            elif words[0] == "NETS":
                break
    if die is None:
        fail(f"no DIEAREA in {path}")
    return units, die, macros


def macro_boxes(macros, units, lef_sizes):
    boxes = []
    for name, master, line in macros:
        match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
        if not match or master not in lef_sizes:
            fail(f"cannot place macro {name}")
        x, y, orient = float(match.group(1)) / units, float(match.group(2)) / units, match.group(3)
        width, height = lef_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


# Write an RGB image as PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="congestion map from route guides")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--adjust", nargs=4, type=float, default=[0.65, 0.5, 0.15, 0.15],
                        help="capacity held back on Metal2 to Metal5")
    parser.add_argument("--out", required=True)
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_path, "RM_IHPSG13_")
    boxes = macro_boxes(macros, units, read_sizes(args.lef))
    log(f"die {die[2]:.2f} x {die[3]:.2f} um, {len(boxes)} macros")
    columns = int(die[2] / args.tile) + 1
    rows = int(die[3] / args.tile) + 1
    layers = list(PITCH)
    demand = {layer: numpy.zeros((rows, columns)) for layer in layers}
    capacity = {}
    for layer, adjust in zip(layers, args.adjust):
        capacity[layer] = numpy.full((rows, columns), args.tile / PITCH[layer] * (1.0 - adjust))
        if layer != "Metal5":
            for x0, y0, x1, y1 in boxes:
                capacity[layer][int(y0 / args.tile):int(y1 / args.tile) + 1, int(x0 / args.tile):int(x1 / args.tile) + 1] = 0.0

    # Spread every guide's length over the tiles it crosses
    guides = 0
    with open(args.guide) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in PITCH:
                continue
            x0, y0, x1, y1 = (float(value) / units for value in words[:4])
            layer = words[4]
            guides += 1

            # Trim half a gcell at each end, where the guide only reaches a pin or a via
            gcell = min(x1 - x0, y1 - y0)
            if VERTICAL[layer]:
                y0, y1 = y0 + gcell / 2, y1 - gcell / 2
            else:
                x0, x1 = x0 + gcell / 2, x1 - gcell / 2
            if x1 <= x0 or y1 <= y0:
                continue
            column0, column1 = int(x0 / args.tile), min(columns - 1, int(x1 / args.tile))
            row0, row1 = int(y0 / args.tile), min(rows - 1, int(y1 / args.tile))
            if VERTICAL[layer]:
                across = max(1, column1 - column0 + 1)
                for row in range(row0, row1 + 1):
                    low, high = max(y0, row * args.tile), min(y1, (row + 1) * args.tile)
                    demand[layer][row, column0:column1 + 1] += max(0.0, high - low) / args.tile / across
            else:
                across = max(1, row1 - row0 + 1)
                for column in range(column0, column1 + 1):
                    low, high = max(x0, column * args.tile), min(x1, (column + 1) * args.tile)
                    demand[layer][row0:row1 + 1, column] += max(0.0, high - low) / args.tile / across
    if guides == 0:
        fail(f"no guides read from {args.guide}")
    log(f"{guides} guides read")

    # Use of each tile, the fullest layer
    use = numpy.zeros((rows, columns))
    with open(args.out, "w") as report:
        report.write(f"# Generated by scripts/congestion_map.py from {args.guide}: wire use over usable tracks, tiles of {args.tile} um\n")
        for layer in layers:
            ratio = numpy.where(capacity[layer] > 0, demand[layer] / numpy.maximum(capacity[layer], 1e-9),
                                numpy.where(demand[layer] > 0, 9.99, 0.0))
            use = numpy.maximum(use, ratio)
            routed = ratio[capacity[layer] > 0]
            line = (f"{layer} mean {routed.mean():.3f} p99 {numpy.percentile(routed, 99):.3f} max {routed.max():.3f} "
                    f"tiles_over_1 {int((ratio > 1.0).sum())}")
            report.write(line + "\n")
            log(line)

    # Draw green to red, macros grey
    scale = numpy.clip(use, 0.0, 1.2) / 1.2
    pixels = numpy.zeros((rows, columns, 3))
    pixels[..., 0] = 255 * numpy.clip(2 * scale, 0, 1)
    pixels[..., 1] = 255 * numpy.clip(2 - 2 * scale, 0, 1)
    pixels[..., 2] = 40
    for x0, y0, x1, y1 in boxes:
        pixels[int(y0 / args.tile):int(y1 / args.tile) + 1, int(x0 / args.tile):int(x1 / args.tile) + 1] *= 0.45
    magnify = 2
    pixels = numpy.repeat(numpy.repeat(pixels, magnify, axis=0), magnify, axis=1)
    write_png(args.image, pixels)
    log(f"wrote {args.out} and {args.image}")


if __name__ == "__main__":
    main()
