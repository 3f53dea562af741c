#!/usr/bin/env python3
# Registers removed by a patch

import re
import sys

REGISTER = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\S+)\s*\(", re.M)


def registers(path):
    with open(path) as handle:
        text = handle.read()
    names = {match.group(2).lstrip("\\") for match in REGISTER.finditer(text)}
    if not names:
        raise SystemExit(f"eco_registers: no registers in {path}")
    return names


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_registers.py RELEASE_NETLIST PATCHED_NETLIST")
    release = registers(sys.argv[1])
    patched = registers(sys.argv[2])
    print(f"eco_registers: {len(release)} registers in release, {len(patched)} after the patch", file=sys.stderr)

    # A patch that adds or renames a register needs more than a removal
    added = sorted(patched - release)
    if added:
        raise SystemExit(f"eco_registers: the patch adds {len(added)} registers, first {added[0]}")

    # List the removed ones
    removed = sorted(release - patched)
    if not removed:
        raise SystemExit("eco_registers: the patch removes no register")
    for name in removed:
        print(name)
    print(f"eco_registers: {len(removed)} registers removed", file=sys.stderr)


if __name__ == "__main__":
    main()
