# GDS stream from DEF
import re
import sys

import klayout.db as db

if len(sys.argv) < 6:
    sys.exit("usage: gds.py TECH.lyt DESIGN.def TOP LEF_LIST_FILE OUT.gds CELLS.gds...")
tech_file, def_file, top_name, lef_list_file, gds_file = sys.argv[1:6]
cell_gds_files = sys.argv[6:]

# Read the DEF with the kit's layer map and the listed LEF views
# The technology file names its LEF relative to the DEF's folder, so the
# views are given here by full path; without them the vias are lost.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
with open(lef_list_file) as handle:
    lef_files = handle.read().split()
config.lef_files = lef_files
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(lef_files)} LEF files")

# Empty the cells that the DEF reader drew from LEF, keeping its vias
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the kit's cell layouts
for name in cell_gds_files:
    layout.read(name)
    print(f"gds: read {name}")

# Copy the top cell and what it uses into a clean layout
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Check that every cell has a layout
# The SRAM macros have none in the kit and stay empty, as black boxes.
allowed_empty = re.compile(r"fakeram")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed")
        errors += 1

# Draw the block's pins as metal
# The DEF reader puts pin shapes on the pin datatype only; copied to the
# drawing datatype, the ports' metal joins the wires that end on them.
pin_datatype = 251
copied = 0
for layer_index in list(final.layer_indexes()):
    info = final.get_info(layer_index)
    if info.datatype != pin_datatype:
        continue
    drawing = final.layer(info.layer, 0)
    shapes = top.shapes(layer_index)
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to the drawing datatype")

final.write(gds_file)
print(f"gds: wrote {gds_file}")
sys.exit(1 if errors else 0)
