# Delay that the wires of a spare fix add
import argparse
import re
import sys

import numpy

WIRE_FF_PER_UM = 0.173072
WIRE_OHM_PER_UM = 2.07259
PIN_PF = 0.003
CASES = [
    ("o21ai_1 to a spare o21ai_1 to o21ai_1", "sg13g2_o21ai_1", "sg13g2_o21ai_1", "sg13g2_o21ai_1"),
    ("o21ai_1 to a spare buf_2 to o21ai_1", "sg13g2_o21ai_1", "sg13g2_buf_2", "sg13g2_o21ai_1"),
    ("nand2_1 to a spare nand2_1 to nand2_1", "sg13g2_nand2_1", "sg13g2_nand2_1", "sg13g2_nand2_1"),
    ("inv_1 to a spare nand2_1 to inv_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_inv_1"),
    ("nor4_1 to a spare nor2_1 to nand2_1", "sg13g2_nor4_1", "sg13g2_nor2_1", "sg13g2_nand2_1"),
]


def log(message):
    print(f"spare_reach: {message}", flush=True)


# Delay and slew tables of each cell
class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        starts = [(m.group(1), m.start()) for m in re.finditer(r"\n  cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", self.text)]
        self.bounds = {name: (start, starts[i + 1][1] if i + 1 < len(starts) else len(self.text))
                       for i, (name, start) in enumerate(starts)}

    def tables(self, cell, kind):
        if cell not in self.bounds:
            raise KeyError(f"no cell {cell} in the Liberty file")
        start, end = self.bounds[cell]
        found = []
        for table in re.finditer(kind + r"\s*\(\s*(\S+?)\s*\)\s*\{(.*?)\}", self.text[start:end], re.S):
            body = table.group(2)
            index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
            index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
            values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
            if not (index_1 and index_2 and values):
                continue
            slews = numpy.array([float(v) for v in index_1.group(1).split(",")])
            loads = numpy.array([float(v) for v in index_2.group(1).split(",")])
            grid = numpy.array([float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(1))])
            found.append((slews, loads, grid.reshape(len(slews), len(loads))))
        if not found:
            raise KeyError(f"no {kind} table for {cell}")
        return found

    # Worst arc of a cell: delay and output slew
    def arc(self, cell, load, slew):
        def lookup(table):
            slews, loads, grid = table
            row = numpy.array([numpy.interp(load, loads, grid[i]) for i in range(len(slews))])
            return float(numpy.interp(slew, slews, row))
        delay = max(lookup(t) for t in self.tables(cell, "cell_rise") + self.tables(cell, "cell_fall"))
        slew = max(lookup(t) for t in self.tables(cell, "rise_transition") + self.tables(cell, "fall_transition"))
        return delay, slew


# A driver, a spare and a load cell, each leg of the given length
def fix_delay(liberty, driver, spare, load_cell, length, scale, derate):
    wire = length * WIRE_FF_PER_UM * scale / 1000.0
    base_delay, base_slew = liberty.arc(driver, 0.006, 0.1)
    base_next, _ = liberty.arc(load_cell, 0.006, base_slew)
    driver_delay, driver_slew = liberty.arc(driver, 0.006 + wire + PIN_PF, 0.1)
    spare_delay, spare_slew = liberty.arc(spare, wire + PIN_PF, driver_slew)
    next_delay, _ = liberty.arc(load_cell, 0.006, spare_slew)
    resistance = length * WIRE_OHM_PER_UM
    wire_delay = 2 * (0.5 * resistance * wire + resistance * PIN_PF) * 1e-3
    return ((driver_delay - base_delay) + spare_delay + (next_delay - base_next) + wire_delay) * derate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="slow corner Liberty of the cells")
    parser.add_argument("--margin", type=float, required=True, help="setup margin that a fix must keep (ns)")
    parser.add_argument("--scale", type=float, default=1.12, help="capacitance scale of the slow corner")
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--lengths", default="60,100,120,150,200")
    arguments = parser.parse_args()
    try:
        liberty = Liberty(arguments.lib)
        lengths = [float(v) for v in arguments.lengths.split(",")]
        log(f"wire {WIRE_FF_PER_UM} fF/um x {arguments.scale}, late derate {arguments.derate}, each leg of the given length")
        reach = None
        for label, driver, spare, load_cell in CASES:
            at_zero = fix_delay(liberty, driver, spare, load_cell, 0.0, arguments.scale, arguments.derate)
            added = [fix_delay(liberty, driver, spare, load_cell, length, arguments.scale, arguments.derate) - at_zero
                     for length in lengths]
            log(f"{label}: " + ", ".join(f"{length:.0f} um +{value:.3f} ns" for length, value in zip(lengths, added)))
            if label == CASES[0][0]:
                # Longest leg whose wires keep the margin, for the design's most used gate at both ends
                for length in numpy.arange(10.0, 400.0, 5.0):
                    value = fix_delay(liberty, driver, spare, load_cell, length, arguments.scale, arguments.derate) - at_zero
                    if value > arguments.margin:
                        break
                    reach = length
        if reach is None:
            log("FAIL no length keeps the margin")
            return 1
        log(f"reach {reach:.0f} um keeps the {arguments.margin:.3f} ns margin with {CASES[0][0]}")
        return 0
    except (OSError, KeyError, ValueError) as error:
        log(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
