# GDS merge of the routed layout
# Run as: klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd out=GDS -rd top=NAME -rd map=MAP
#   -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds MACRO.gds ..."
import sys

import pya

# Arguments from -rd
settings = {name: globals().get(name, "") for name in ("def", "out", "top", "map", "lefs", "gds")}
for name, value in settings.items():
    if not value:
        print(f"merge_gds: missing -rd {name}=...")
        sys.exit(1)
print(f"merge_gds: {settings['def']} to {settings['out']}")

# Read the DEF with every LEF named by its full path
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = settings["map"]
config.lef_files = settings["lefs"].split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    print(f"merge_gds: no cell {settings['top']} in the DEF")
    sys.exit(1)

# Empty the abstracts, so that the drawn cells replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cells' and macros' drawings
for path in settings["gds"].split():
    print(f"merge_gds: reading {path}")
    layout.read(path)

# Copy the pin shapes to the drawing datatype
# A port's pin shape must also be drawn metal, or the router's wires stop short of it in the GDS. Shapes
# that the layer map already wrote as drawing are left alone.
copied = 0
present = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 2 and info.layer in (8, 10, 30, 50, 67, 126, 134):
        drawing = top.shapes(layout.layer(info.layer, 0))
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if any(other.bbox() == box for other in drawing.each_overlapping(box)):
                present += 1
            else:
                drawing.insert(shape)
                copied += 1
print(f"merge_gds: {present} pin shapes already drawn, {copied} copied to drawing")

# Keep the top cell and what it uses
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(settings["top"])
result_top.copy_tree(top)

# Check that every cell has a drawing and hangs under the top
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and "BITKIT" not in cell.name:
        print(f"merge_gds: FAIL cell {cell.name} has no drawing")
        faults += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"merge_gds: FAIL cell {cell.name} is not used by the top")
        faults += 1
if faults:
    sys.exit(1)

# Write
result.write(settings["out"])
print(f"merge_gds: wrote {settings['out']} with {result.cells()} cells")
