# Layout picture from DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: layout_image.py DESIGN.def LEF_LIST_FILE OUT.png")
def_file, lef_list_file, png_file = sys.argv[1:]

# Read the LEF views and the DEF
with open(lef_list_file) as handle:
    lef_files = handle.read().split()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 235/5"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK : 235/6"
config.layer_map = db.LayerMap.from_string("\n".join([
    "OUTLINE : 235/5", "PLACEMENT_BLK : 235/6", "DIEAREA : 235/0",
    "M5 : 50/0", "M6 : 60/0", "M7 : 70/0", "M7.PIN : 70/0",
    "M5.PIN : 50/251"]))
config.create_other_layers = False
options.lefdef_config = config
print(f"image: reading {def_file} with {len(lef_files)} LEF files")
layout = db.Layout()
layout.read(def_file, options)

# Style the layers: die, cells, macros, blockages, straps and pins
styles = {
    (235, 0): (0x000000, 0x000000, 1),
    (235, 5): (0x3a7bd5, 0x9ec5f0, 1),
    (235, 10): (0x404040, 0xb0b0b0, 0),
    (235, 6): (0xe08020, 0xf5c890, 1),
    (50, 0): (0x70c070, 0x70c070, 1),
    (60, 0): (0xe09090, 0xe09090, 1),
    (70, 0): (0xa070d0, 0xa070d0, 1),
    (50, 251): (0xd02020, 0xd02020, 0),
}

# Fill each macro's outline
# Macros are the LEF cells larger than 5 um each way.
macro_layer = layout.layer(235, 10)
for cell in layout.each_cell():
    box = cell.bbox()
    if not cell.is_top() and box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0:
        cell.shapes(macro_layer).insert(box)

# Drop the cell names that the reader writes into the outlines
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(layer_index).each(db.Shapes.STexts)]
        for shape in texts:
            cell.shapes(layer_index).erase(shape)
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    style = styles.get((info.layer, info.datatype))
    if style is None:
        continue
    frame, fill, dither = style
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

# Render the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 1200)
print(f"image: wrote {png_file}")
os.sys.exit(0)
