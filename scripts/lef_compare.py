#!/usr/bin/env python3
"""Compare two abstracts of tabby_pwu"""

import re
import sys


def read_lef(path):
    """Read the macro's size, class, obstructions and each pin's shapes and antenna figures."""
    macro = {"size": None, "class": None, "pins": {}, "obs": []}
    pin = None
    section = None
    with open(path) as source:
        for raw in source:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                section = "macro"
            elif section == "macro" and words[0] == "SIZE":
                macro["size"] = line
            elif section == "macro" and words[0] == "CLASS":
                macro["class"] = line
            elif words[0] == "PIN" and section in ("macro", "pin"):
                pin = {"shapes": [], "antenna": [], "other": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif section == "pin" and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                section = "macro"
            elif section == "pin" and (words[0] in ("LAYER", "RECT", "POLYGON")):
                pin["shapes"].append(" ".join(words))
            elif section == "pin" and words[0].startswith("ANTENNA"):
                pin["antenna"].append(" ".join(words))
            elif section == "pin" and words[0] not in ("PORT", "END"):
                pin["other"].append(" ".join(words))
            elif words[0] == "OBS":
                section = "obs"
            elif section == "obs" and words[0] == "END":
                section = "macro"
            elif section == "obs":
                macro["obs"].append(" ".join(words))
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"lef_compare: no macro size or pins in {path}")
    return macro


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py FIRST.lef SECOND.lef")
    first_path, second_path = sys.argv[1:]
    first = read_lef(first_path)
    second = read_lef(second_path)
    print(f"lef_compare: {first_path} against {second_path}")

    # Outline and class
    faults = 0
    for key in ("size", "class"):
        same = first[key] == second[key]
        faults += not same
        print(f"lef_compare: {key} {'equal' if same else 'DIFFERS'}: {first[key]} / {second[key]}")

    # Pin names, directions and shapes
    names = set(first["pins"]) | set(second["pins"])
    missing = sorted(name for name in names if name not in first["pins"] or name not in second["pins"])
    common = sorted(names - set(missing))
    shapes = [name for name in common if first["pins"][name]["shapes"] != second["pins"][name]["shapes"]]
    other = [name for name in common if first["pins"][name]["other"] != second["pins"][name]["other"]]
    antenna = [name for name in common if first["pins"][name]["antenna"] != second["pins"][name]["antenna"]]
    faults += len(missing) + len(shapes) + len(other)
    print(f"lef_compare: {len(common)} pins in both, {len(missing)} in one only {missing[:5]}")
    print(f"lef_compare: pin shapes differ on {len(shapes)} pins {shapes[:5]}")
    print(f"lef_compare: pin direction or use differs on {len(other)} pins {other[:5]}")
    print(f"lef_compare: antenna figures differ on {len(antenna)} pins {antenna[:5]}")
    for name in antenna[:3]:
        print(f"lef_compare:   {name}: {first['pins'][name]['antenna']} / {second['pins'][name]['antenna']}")

    # Obstructions
    same_obs = first["obs"] == second["obs"]
    faults += not same_obs
    print(f"lef_compare: obstructions {'equal' if same_obs else 'DIFFER'} ({len(first['obs'])} / {len(second['obs'])} lines)")

    if faults:
        print(f"lef_compare: FAIL, {faults} differences in outline, pins or obstructions")
        sys.exit(1)
    print("lef_compare: PASS, outline, pins and obstructions equal; antenna figures are listed above")


if __name__ == "__main__":
    main()
