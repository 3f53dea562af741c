#!/usr/bin/env python3
# Copy of a DEF with one macro moved east

import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: move_macro.py DEF INSTANCE MICRONS OUTPUT")
    source, instance, microns, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    step = round(float(microns) * units)

    # Shift the instance's placement
    pattern = re.compile(rf"^(\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}", text)
    if count != 1:
        raise SystemExit(f"move_macro: {count} placements of {instance}")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"move_macro: {instance} moved {microns} um east in {target}")


if __name__ == "__main__":
    main()
