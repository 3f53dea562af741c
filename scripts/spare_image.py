# Spare map picture
import argparse
import struct
import sys
import zlib

import numpy

from spare_check import PREFIX, CheckError, read_layout
from spare_plan import FILL_PREFIX, read_sizes

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (150, 160, 180)
CELL = (120, 170, 120)
SPARE = (220, 30, 30)


def log(message):
    print(f"spare_image: {message}", flush=True)


# Write an RGB array as PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro abstracts")
    parser.add_argument("--width", type=int, default=1920)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        sizes = read_sizes(arguments.lef)
        components, _nets = read_layout(arguments.def_path)
        text = open(arguments.def_path).read(4096)
        die = [int(v) for v in text.split("DIEAREA")[1].split(";")[0].replace("(", " ").replace(")", " ").split()]
        scale = arguments.width / (die[2] - die[0])
        height = int((die[3] - die[1]) * scale) + 1
        pixels = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
        pixels[:, :] = CORE

        def paint(x, y, width, height_um, colour, grow=0):
            x0 = int((x - die[0]) * scale) - grow
            x1 = int((x + width * 1000 - die[0]) * scale) + 1 + grow
            y1 = height - 1 - int((y - die[1]) * scale) + grow
            y0 = height - 1 - int((y + height_um * 1000 - die[1]) * scale) - grow
            pixels[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour

        spares = 0
        for layer in ("macro", "cell", "spare"):
            for name, (master, x, y, orient, _status) in components.items():
                if master not in sizes or master.startswith(FILL_PREFIX):
                    continue
                width, height_um = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height_um = height_um, width
                if layer == "macro" and master.startswith("RM_"):
                    paint(x, y, width, height_um, MACRO)
                elif layer == "cell" and not master.startswith("RM_") and not name.startswith(PREFIX):
                    paint(x, y, width, height_um, CELL)
                elif layer == "spare" and name.startswith(PREFIX):
                    paint(x, y, width, height_um, SPARE, grow=1)
                    spares += 1
        if spares == 0:
            raise CheckError(f"no spare cells in {arguments.def_path}")
        write_png(arguments.out, pixels)
        log(f"{spares} spare cells drawn, wrote {arguments.out} ({arguments.width} x {height} pixels)")
        return 0
    except (CheckError, OSError, ValueError, IndexError) as error:
        log(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
