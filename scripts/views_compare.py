#!/usr/bin/env python3
# Timing model against flat timing
import argparse
import sys

COLUMNS = ["side", "port", "direction", "figure", "value_ns"]
COMPARED = {
    "input": ["setup", "hold"],
    "output": ["clock_to_output", "clock_to_output_min"],
}
FLAT_ONLY = {
    "input": ["input_to_register", "capture_clock_latency", "register_setup_time"],
    "output": ["launch_clock_latency", "register_to_output"],
}


def fail(message):
    print(f"views_compare: FAIL {message}")
    sys.exit(1)


# Read one side's rows and its notes
def read_side(path, side):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    notes = []
    rows = {}
    directions = {}
    header = None
    with source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                notes.append(line[1:].strip())
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row_side, port, direction, figure, value = fields
            if row_side != side:
                fail(f"{path}:{number}: side {row_side}, not {side}")
            if direction not in COMPARED:
                fail(f"{path}:{number}: direction {direction}")
            if figure not in COMPARED[direction] + FLAT_ONLY[direction]:
                fail(f"{path}:{number}: unknown figure {figure} for an {direction}")
            if figure in FLAT_ONLY[direction] and side != "flat":
                fail(f"{path}:{number}: {figure} is a flat figure")
            try:
                number_ns = float(value)
            except ValueError:
                fail(f"{path}:{number}: figure {figure} of {port} is '{value}', not a number")
            if (port, figure) in rows:
                fail(f"{path}:{number}: {figure} of {port} given twice")
            if directions.setdefault(port, direction) != direction:
                fail(f"{path}:{number}: {port} is both an input and an output")
            rows[(port, figure)] = number_ns
    if header is None:
        fail(f"{path} has no header")
    if not rows:
        fail(f"{path} has no rows")
    return notes, rows, directions


parser = argparse.ArgumentParser(description="Compare the timing model with flat timing at the ports.")
parser.add_argument("flat", help="figures of the flat netlist (TSV)")
parser.add_argument("model", help="figures of the timing model (TSV)")
parser.add_argument("rst", help="list-table to write")
parser.add_argument("--corner", choices=["slow", "typ", "fast"], default="slow",
                    help="corner at which both sides were timed (default slow)")
parser.add_argument("--limit", type=float, default=0.010,
                    help="largest difference between model and flat timing, in ns (default 0.010)")
arguments = parser.parse_args()

# Name the corner
# The figures files do not record it, so it is taken from the caller, who ran both sides at it.
print(f"views_compare: {arguments.corner} model against flat timing at the {arguments.corner} corner")
flat_notes, flat, flat_directions = read_side(arguments.flat, "flat")
model_notes, model, model_directions = read_side(arguments.model, "model")
print(f"views_compare: read {len(flat)} flat rows from {arguments.flat} and {len(model)} model rows from {arguments.model}")

# Check that both sides give every figure of every port
if flat_directions != model_directions:
    only = sorted(set(flat_directions) ^ set(model_directions))
    fail(f"ports differ between the sides: {', '.join(only) or 'directions'}")
missing = []
for port, direction in flat_directions.items():
    for figure in COMPARED[direction]:
        for side, rows in (("flat", flat), ("model", model)):
            if (port, figure) not in rows:
                missing.append(f"{side} {port} {figure}")
    for figure in FLAT_ONLY[direction]:
        if (port, figure) not in flat:
            missing.append(f"flat {port} {figure}")
if missing:
    fail(f"{len(missing)} rows missing: {', '.join(missing)}")

# Build the table, model figures first, then the flat breakdown
table = []
for port, direction in flat_directions.items():
    for figure in COMPARED[direction]:
        difference = round(model[(port, figure)] - flat[(port, figure)], 3) or 0.0
        table.append([port, figure, f"{flat[(port, figure)]:.3f}", f"{model[(port, figure)]:.3f}", f"{difference:+.3f}"])
    for figure in FLAT_ONLY[direction]:
        table.append([port, figure, f"{flat[(port, figure)]:.3f}", "", ""])
heading = ["port", "figure", "flat ns", "model ns", "model - flat ns"]

# Print the table
widths = [max(len(row[column]) for row in table + [heading]) for column in range(len(heading))]
for row in [heading] + table:
    print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
for side, notes in (("flat", flat_notes), ("model", model_notes)):
    for note in notes:
        print(f"views_compare: {side}: {note}")
if flat_notes[1:] == model_notes[1:]:
    print("views_compare: both sides ran with the same settings in force")
else:
    fail("the sides ran with different settings in force")
worst = max(abs(model[key] - flat[key]) for key in model)
print(f"views_compare: largest difference {worst:.3f} ns over {len(model)} figures")

# Write the table, one row per port and compared figure
# The flat breakdown stays in the flat side's TSV.
rows = [[f"``{row[0]}``"] + row[1:] for row in table if row[3]]
widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
rule = "  ".join("=" * width for width in widths)
with open(arguments.rst, "w") as target:
    target.write(rule + "\n")
    target.write("  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip() + "\n")
    target.write(rule + "\n")
    for row in rows:
        target.write("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")
    target.write(rule + "\n")
print(f"views_compare: wrote {arguments.rst} with {len(rows)} rows")
if worst > arguments.limit:
    fail(f"the model differs from flat timing by {worst:.3f} ns, more than {arguments.limit:.3f} ns")
print(f"views_compare: PASS every figure within {arguments.limit:.3f} ns")
