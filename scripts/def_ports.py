#!/usr/bin/env python3
# Ports view of a DEF

import argparse
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def log(message):
    print(f"def_ports: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the header, die and pins of a DEF, without its cells and nets.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()

    # Keep the header statements and the PINS section
    kept = []
    pins = []
    in_pins = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if in_pins:
            pins.append(line)
            if words[:2] == ["END", "PINS"]:
                in_pins = False
        elif words[0] == "PINS":
            in_pins = True
            pins.append(line)
        elif words[0] in KEPT:
            kept.append(line)
    if not pins or pins[-1].split()[:2] != ["END", "PINS"]:
        sys.exit(f"def_ports: FAIL no complete PINS section in {args.source}")
    declared = int(pins[0].split()[1])
    counted = sum(1 for line in pins[1:-1] if line.lstrip().startswith("- "))
    if declared != counted or declared == 0:
        sys.exit(f"def_ports: FAIL {args.source} declares {declared} pins and lists {counted}")
    for statement in ("DESIGN", "UNITS", "DIEAREA"):
        if not any(line.split()[0] == statement for line in kept):
            sys.exit(f"def_ports: FAIL no {statement} statement in {args.source}")

    with open(args.target, "w") as handle:
        handle.write("\n".join(kept + pins + ["END DESIGN"]) + "\n")
    log(f"wrote {args.target}: {declared} pins of {args.source}")


if __name__ == "__main__":
    main()
