#!/usr/bin/env python3
# Ports view of a DEF

import argparse
import fnmatch
import sys

KEPT = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def log(message):
    print(f"def_ports: {message}", flush=True)


def fail(message):
    sys.exit(f"def_ports: FAIL {message}")


# Lines of a section, from its header to its END line
def section(lines, name):
    for start, line in enumerate(lines):
        if line.split()[:1] == [name]:
            for end in range(start + 1, len(lines)):
                if lines[end].split()[:2] == ["END", name]:
                    return lines[start:end + 1]
            fail(f"section {name} has no END")
    return None


# Statements of a section body, each with its continuation lines
def statements(body):
    items = []
    for line in body:
        if line.lstrip().startswith("- "):
            items.append([line])
        elif items:
            items[-1].append(line)
    return items


def main():
    parser = argparse.ArgumentParser(description="Write the header, die, pins and cells of a DEF, without the macros "
                                     "that DROP matches and without nets.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop", action="append", default=[], help="master pattern of components to leave out")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip()]

    # Header statements
    kept = [line for line in lines if line.split()[0] in KEPT and line.rstrip().endswith(";")]
    for statement in ("DESIGN", "UNITS", "DIEAREA"):
        if not any(line.split()[0] == statement for line in kept):
            fail(f"no {statement} statement in {args.source}")

    # Pins
    pins = section(lines, "PINS")
    if not pins:
        fail(f"no complete PINS section in {args.source}")
    declared = int(pins[0].split()[1])
    if declared == 0 or declared != len(statements(pins[1:-1])):
        fail(f"{args.source} declares {declared} pins and lists {len(statements(pins[1:-1]))}")

    # Cells without the dropped macros
    components = section(lines, "COMPONENTS")
    if not components:
        fail(f"no COMPONENTS section in {args.source}")
    cells = []
    dropped = []
    for item in statements(components[1:-1]):
        words = item[0].split()
        if any(fnmatch.fnmatch(words[2], pattern) for pattern in args.drop):
            dropped.append(words[1])
        else:
            cells.extend(item)
    if not cells:
        fail(f"no cell left in {args.source}")

    body = kept + [f"COMPONENTS {len(statements(cells))} ;"] + cells + ["END COMPONENTS"] + pins + ["END DESIGN"]
    with open(args.target, "w") as handle:
        handle.write("\n".join(body) + "\n")
    log(f"wrote {args.target}: {declared} pins and {len(statements(cells))} cells of {args.source}, "
        f"{len(dropped)} components left out")


if __name__ == "__main__":
    main()
